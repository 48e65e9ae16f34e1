source flow/drb/settings.tcl

set build $::env(LEVEL_BUILD)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach library $::env(LIBS) {
  read_liberty $library
}
read_verilog $build/layout_synth/synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# partitions
set found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend found [$inst getName]
  }
}
set planned [lmap {name column row orientation} $partition_places {set name}]
if {[lsort $found] ne [lsort $planned]} {
  error "partitions found: $found, planned: $planned"
}
set master [[$block findInst [lindex $planned 0]] getMaster]
if {[$master getName] ne $partition_cell} {
  error "[lindex $planned 0] is a [$master getName], not $partition_cell"
}
set partition_width [expr {double([$master getWidth]) / $dbu}]
set partition_height [expr {double([$master getHeight]) / $dbu}]

# outline
# The width holds two partitions, the spine and an edge margin on either
# side. The height is 1.5 times the width. From the south it holds the band
# over the keep-out, two partitions with the channel between them, and the
# north margin.
set die_width [expr {ceil((2 * $partition_width + $spine_width + 2 * $edge_margin_least) / $die_grid) * $die_grid}]
set die_height [expr {$height_over_width * $die_width}]
set edge_margin [expr {($die_width - 2 * $partition_width - $spine_width) / 2}]
# the keep-out goes on the manufacturing grid, or the straps that end at its
# edge fall off it
set keepout [expr {round($keepout_share * $die_width / 0.005) * 0.005}]
set band [expr {$die_height - $north_margin - 2 * $partition_height - $channel_width}]
if {$band < $keepout + $keepout_clearance} {
  error [format "south band %.1f um does not clear the keep-out of %.1f um" $band $keepout]
}

set core_box [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source flow/common/tracks.tcl

# partitions two by two
# The west pair is unmirrored and the east pair mirrored about the y axis,
# so that every partition has its hit pins on the die edge and its other
# pins on the spine.
set site_width 0.48
set track_pitch 0.42
set west_x [expr {round($edge_margin / $site_width) * $site_width}]
set east_x [expr {round(($die_width - $edge_margin - $partition_width) / $site_width) * $site_width}]
set south_y [expr {round($band / $track_pitch) * $track_pitch}]
set north_y [expr {round(($band + $partition_height + $channel_width) / $track_pitch) * $track_pitch}]
foreach {name column row orientation} $partition_places {
  set x [expr {$column eq "west" ? $west_x : $east_x}]
  set y [expr {$row eq "south" ? $south_y : $north_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}
set spine_left [expr {$west_x + $partition_width}]
set spine_right $east_x

# keep-out at the southeast corner
set keepout_box [list [expr {$die_width - $keepout}] 0 $die_width $keepout]
create_blockage -region $keepout_box
foreach layer $keepout_layers {
  create_obstruction -region $keepout_box -layer $layer
}

# rows
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo

# Rows that reach into the keep-out are shortened to end at its west edge,
# so that no rail or cell is drawn inside it.
set keepout_left [expr {round(($die_width - $keepout) * $dbu)}]
set keepout_top [expr {round($keepout * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_top || [$box xMax] <= $keepout_left} {
    continue
  }
  set site [$row getSite]
  set origin [$row getOrigin]
  set sites [expr {($keepout_left - [lindex $origin 0]) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
  }
}

# hit pins
# Each hit port lies on the die edge at the height of the partition pin that
# it feeds, so that its wire runs straight across the edge margin.
set placed {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match hit_* $name]} {
    continue
  }
  set target ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getMaster] eq $master} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    error "port $name reaches no partition pin"
  }
  set box [$target getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set x [expr {[$box xMin] < $spine_left * $dbu ? 0 : $die_width}]
  place_pin -pin_name $name -layer $side_pin_layer -location [list $x $y] -force_to_die_boundary
  lappend placed $name
}

# north edge over the spine: register port, clocks and resets, link
set spine_middle [expr {($spine_left + $spine_right) / 2}]
proc ports_like {block patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    if {![llength $found]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}
set register_names [ports_like $block {reg_req reg_write reg_ack reg_addr* reg_wdata* reg_rdata*}]
set link_names [ports_like $block {link_valid link_control link_data*}]
set control_names [ports_like $block $control_ports]

set control_span [expr {([llength $control_names] - 1) * $control_pin_pitch}]
set north_pins {}
set x [expr {$spine_middle - $control_span / 2 - [llength $register_names] * $bus_pin_pitch}]
foreach name $register_names {
  lappend north_pins $name $x
  set x [expr {$x + $bus_pin_pitch}]
}
set x [expr {$spine_middle - $control_span / 2}]
foreach name $control_names {
  lappend north_pins $name $x
  set x [expr {$x + $control_pin_pitch}]
}
set x [expr {$x - $control_pin_pitch + $bus_pin_pitch}]
foreach name $link_names {
  lappend north_pins $name $x
  set x [expr {$x + $bus_pin_pitch}]
}
foreach {name x} $north_pins {
  place_pin -pin_name $name -layer $end_pin_layer -location [list $x $die_height] -force_to_die_boundary
  lappend placed $name
}

# south edge under the spine: scan
set scan_names {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend scan_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set scan_names [linsert $scan_names [expr {[llength $scan_names] / 2}] scan_en]
set x [expr {$spine_middle - ([llength $scan_names] - 1) * $bus_pin_pitch / 2}]
foreach name $scan_names {
  if {[$block findBTerm $name] eq "NULL"} {
    error "no port $name"
  }
  place_pin -pin_name $name -layer $end_pin_layer -location [list $x 0] -force_to_die_boundary
  lappend placed $name
  set x [expr {$x + $bus_pin_pitch}]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} {
    error "port [$bterm getName] has no place"
  }
}

# report
file mkdir $build/reports
set report [open $build/reports/floorplan.rpt w]
puts $report [format "partition            %8.2f x %8.2f um" $partition_width $partition_height]
puts $report [format "die                  %8.2f x %8.2f um" $die_width $die_height]
puts $report [format "edge margin          %8.2f um" $edge_margin]
puts $report [format "spine                %8.2f to %8.2f um, %.2f um wide" $spine_left $spine_right [expr {$spine_right - $spine_left}]]
puts $report [format "channel              %8.2f um" [expr {$north_y - $south_y - $partition_height}]]
puts $report [format "south band           %8.2f um" $south_y]
puts $report [format "keep-out             %8.2f um square" $keepout]
puts $report [format "north margin         %8.2f um" [expr {$die_height - $north_y - $partition_height}]]
foreach {name column row orientation} $partition_places {
  set box [[$block findInst $name] getBBox]
  puts $report [format "%-20s %8.2f %8.2f %s" $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $orientation]
}
close $report

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
