source flow/drb/settings.tcl
set stage_input 3_pdn
source flow/common/load.tcl

set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# spine
set spine_left 0.0
set spine_right [microns [[$block getDieArea] xMax]]
set spine_bottom [microns [[$block getDieArea] yMax]]
set spine_top 0.0
foreach {name column row orientation} $partition_places {
  set box [[$block findInst $name] getBBox]
  if {$column eq "west"} {
    set spine_left [expr {max($spine_left, [microns [$box xMax]])}]
  } else {
    set spine_right [expr {min($spine_right, [microns [$box xMin]])}]
  }
  set spine_bottom [expr {min($spine_bottom, [microns [$box yMin]])}]
  set spine_top [expr {max($spine_top, [microns [$box yMax]])}]
  if {$row eq "north"} {
    set north_bottom [microns [$box yMin]]
  } else {
    set south_top [microns [$box yMax]]
  }
}
set core_top [microns [[$block getCoreArea] yMax]]
set inner_left [expr {$spine_left + $partition_halo}]
set inner_right [expr {$spine_right - $partition_halo}]
set inner_middle [expr {($inner_left + $inner_right) / 2}]

# spine groups
# Each cell joins the first group with a pattern for its name. Cells that
# synthesis left unnamed inside a unit keep the unit's prefix.
set group_names [dict keys $spine_groups]
set group_cells [dict create {*}[concat {*}[lmap group $group_names {list $group {}}]]]
set group_area [dict create {*}[concat {*}[lmap group $group_names {list $group 0.0}]]]
set spine_cells_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {group patterns} $spine_groups {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict lappend group_cells $group $inst
    dict set group_area $group [expr {[dict get $group_area $group] + $area}]
    set spine_cells_area [expr {$spine_cells_area + $area}]
    break
  }
}
foreach group $group_names {
  if {![llength [dict get $group_cells $group]]} {
    error "spine group $group matches no cell"
  }
}

# unnamed cells by their connections
# Synthesis restructures logic across units and leaves such cells without
# a unit's name. Left free, some were placed millimetres away, pulled by
# the scan pins of the south edge. An unnamed cell joins the group that all
# its grouped neighbours share. Nets of ports and of more than 16 pins are
# left out, so a reset or scan net does not decide.
set member_group [dict create]
dict for {group members} $group_cells {
  foreach inst $members {
    dict set member_group [$inst getName] $group
  }
}
set joined 0
for {set pass 0} {$pass < 6} {incr pass} {
  set assigned {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $member_group $name] || [[$inst getMaster] isBlock]} {
      continue
    }
    set neighbour_groups {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [$net getITermCount] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {[dict exists $member_group $other_name]} {
          lappend neighbour_groups [dict get $member_group $other_name]
        }
      }
    }
    set neighbour_groups [lsort -unique $neighbour_groups]
    if {[llength $neighbour_groups] == 1} {
      lappend assigned $inst [lindex $neighbour_groups 0]
    }
  }
  if {![llength $assigned]} {
    break
  }
  foreach {inst group} $assigned {
    set master [$inst getMaster]
    dict set member_group [$inst getName] $group
    dict lappend group_cells $group $inst
    dict set group_area $group [expr {[dict get $group_area $group] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    set spine_cells_area [expr {$spine_cells_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr joined
  }
}
puts "spine groups: $joined unnamed cells joined by their connections"

# region sizes
# Every group fills its region to the density that the spine needs as a
# whole, so that cells run along the whole spine and leave
# no plain stretch. The north band lies under the north pins. The centre band
# lies between the north and south pairs, where it splits the remaining
# height in proportion to their groups' area.
set spine_width [expr {$inner_right - $inner_left}]
set spine_density [expr {$spine_cells_area / ($spine_width * ($core_top - $spine_bottom))}]
set north_height [expr {[dict get $group_area north] / ($spine_width * $spine_density)}]
set centre_height [expr {[dict get $group_area centre] / ($spine_width * $spine_density)}]
set south_share [expr {([dict get $group_area ingest1] + [dict get $group_area ingest3]) / ([dict get $group_area ingest0] + [dict get $group_area ingest1] + [dict get $group_area ingest2] + [dict get $group_area ingest3])}]
set stack_height [expr {$core_top - $north_height - $centre_height - $spine_bottom}]
set centre_middle [expr {$spine_bottom + $south_share * $stack_height + $centre_height / 2}]
set regions [dict create \
  north   [list $inner_left [expr {$core_top - $north_height}] $inner_right $core_top] \
  centre  [list $inner_left [expr {$centre_middle - $centre_height / 2}] $inner_right [expr {$centre_middle + $centre_height / 2}]] \
  ingest0 [list $inner_left [expr {$centre_middle + $centre_height / 2}] $inner_middle [expr {$core_top - $north_height}]] \
  ingest2 [list $inner_middle [expr {$centre_middle + $centre_height / 2}] $inner_right [expr {$core_top - $north_height}]] \
  ingest1 [list $inner_left $spine_bottom $inner_middle [expr {$centre_middle - $centre_height / 2}]] \
  ingest3 [list $inner_middle $spine_bottom $inner_right [expr {$centre_middle - $centre_height / 2}]]]

file mkdir $build/reports
set report [open $build/reports/regions.rpt w]
puts $report [format "spine density %.3f" $spine_density]
dict for {group box} $regions {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $group]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set cell_group [odb::dbGroup_create $block $group]
  $region addGroup $cell_group
  foreach inst [dict get $group_cells $group] {
    $cell_group addInst $inst
  }
  set area [dict get $group_area $group]
  puts $report [format "%-8s %8.2f %8.2f %8.2f %8.2f  cells %5d  area %9.0f um2  fill %.2f" \
    $group $x0 $y0 $x1 $y1 [llength [dict get $group_cells $group]] $area [expr {$area / (($x1 - $x0) * ($y1 - $y0))}]]
}
close $report

# blockages beside the spine
# Cells that belong to no group, such as the top's own glue, would otherwise
# spread into the channel, the south band, the north margin and the edge
# margins, far from the spine, and their wires cross the partition columns.
# The edge margins open again after global placement, for the port buffers
# of the hit pins.
set die_top [microns [[$block getDieArea] yMax]]
set die_right [microns [[$block getDieArea] xMax]]
set west_edge $spine_left
set east_edge $spine_right
foreach {name column row orientation} $partition_places {
  set box [[$block findInst $name] getBBox]
  if {$column eq "west"} {
    set west_edge [expr {min($west_edge, [microns [$box xMin]])}]
  } else {
    set east_edge [expr {max($east_edge, [microns [$box xMax]])}]
  }
}
foreach {x0 x1} [list 0.0 $spine_left $spine_right $die_right] {
  create_blockage -region [list $x0 0.0 $x1 $spine_bottom]
  create_blockage -region [list $x0 $south_top $x1 $north_bottom]
  create_blockage -region [list $x0 $spine_top $x1 $die_top]
}
set edge_blockages [list \
  [create_blockage -region [list 0.0 $spine_bottom $west_edge $spine_top]] \
  [create_blockage -region [list $east_edge $spine_bottom $die_right $spine_top]]]

# The flow releases scan_en, held low for sign-off, so that the chains are
# timed and repaired at this clock and scan_en gets a buffer tree.
unset_case_analysis [get_ports scan_en]

# scan_en is timed against clk_core, which has no common edge with clk_link
# or clk_reg in function mode. Its paths into those domains are timed in
# shift mode alone, so here they only get their buffer tree.
set_false_path -from [get_ports scan_en] -to [concat [all_registers -clock clk_link] [all_registers -clock clk_reg]]

# one tie cell near each load
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  set cell [lindex [get_lib_cells */[file dirname $tie]] 0]
  set library [get_name [get_property $cell library]]
  repair_tie_fanout -separation 5 $library/$tie
}

# global placement
# just above the spine's own density, since a higher target packs the
# groups into part of their regions and leaves plain stretches of the spine
global_placement -timing_driven -density [expr {$spine_density + $density_margin}]
write_def $build/4_1_global.def
foreach blockage $edge_blockages {
  odb::dbBlockage_destroy $blockage
}

# scan chains by location
set scan_chains {}
foreach {chain clock} $top_chains {
  if {[llength $scan_chains] && [lindex $scan_chains end 0] eq $clock} {
    lset scan_chains end 1 [expr {[lindex $scan_chains end 1] + 1}]
  } else {
    lappend scan_chains [list $clock 1 $chain]
  }
}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_no_end_pattern $chain_end_exclude
if {$::env(SCAN_STITCH)} {
  source flow/common/scan_stitch.tcl
}

# port buffers and repair
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup
write_def $build/4_2_repair.def

# legal placement
# The regions steer global placement only. Buffers added by repair join no
# group, and legalization would push them out of the spine, which the
# regions cover end to end, so the regions go before legalization.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build/4_place.odb
write_def $build/4_place.def
write_verilog $build/4_place.v

set stage 4_place
source flow/common/report_stage.tcl

# worst slack by clock
set summary [open $build/reports/4_place_summary.rpt w]
foreach clock {clk_core clk_link clk_reg} {
  set worst [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
  set failing [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 -slack_max 0]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  if {[llength $worst]} {
    set wns [get_property [lindex $worst 0] slack]
    puts $summary [format "setup %-8s wns %8.3f ns  tns %10.3f ns  failing endpoints %d" $clock $wns $tns [llength $failing]]
  } else {
    puts $summary [format "setup %-8s no path" $clock]
  }
}
foreach group {asynchronous} {
  set worst [find_timing_paths -path_delay max -path_group $group -group_path_count 1]
  if {[llength $worst]} {
    puts $summary [format "%-14s wns %8.3f ns" $group [get_property [lindex $worst 0] slack]]
  }
}

# longest stretch of the spine without a cell
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[microns [$box xMax]] <= $spine_left || [microns [$box xMin]] >= $spine_right} {
    continue
  }
  lappend spans [list [microns [$box yMin]] [microns [$box yMax]]]
}
set gap_start $spine_bottom
set longest 0.0
set longest_at $spine_bottom
foreach span [lsort -real -index 0 $spans] {
  lassign $span low high
  if {$low - $gap_start > $longest} {
    set longest [expr {$low - $gap_start}]
    set longest_at $gap_start
  }
  set gap_start [expr {max($gap_start, $high)}]
}
if {$spine_top - $gap_start > $longest} {
  set longest [expr {$spine_top - $gap_start}]
  set longest_at $gap_start
}
puts $summary [format "spine %.2f to %.2f um wide, %.2f to %.2f um high" $spine_left $spine_right $spine_bottom $spine_top]
puts $summary [format "longest spine stretch without cells %.2f um from y %.2f um" $longest $longest_at]
close $summary
puts [exec cat $build/reports/4_place_summary.rpt]
