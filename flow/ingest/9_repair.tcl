set ::clock_tree_built 1
set stage_input 8_finish
source flow/common/load.tcl
source flow/ingest/settings/floorplan.tcl
source flow/ingest/settings/cts.tcl
source flow/ingest/settings/groute.tcl
source flow/ingest/settings/finish.tcl
source flow/ingest/settings/repair.tcl
source flow/common/fences.tcl
set_propagated_clock [all_clocks]
set reports $build/reports

# sign-off's own wires need none of the flow's extra late derate, so only
# the scan_en exception of flow_timing.tcl is taken over
set_false_path -setup -from [get_ports scan_en]

# sign-off's parasitics, one file a corner
set parasitics $::env(SIGNOFF_PARASITICS)
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef

set stage 9_0_signoff_wires
source flow/common/report_stage.tcl

set_routing_layers -signal Metal2-Metal5
foreach {layer adjustment} $groute_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use [concat $hold_dont_use $repair_dont_use]

# what each net connects, to find the nets that the edits touch
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# the pocket north or south of the sram column that a pin lies in, if any
proc pocket_of {iterm west bottom top} {
  lassign [[$iterm getInst] getLocation] x y
  if {$x < $west} {
    return ""
  }
  if {$y > $top} {
    return north
  }
  if {$y < $bottom} {
    return south
  }
  return ""
}

remove_fillers
global_route -start_incremental

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set signatures_before {}
foreach net [signal_nets $block] {
  dict set signatures_before [$net getName] [net_signature $net]
}

# repeaters round the sram column
# no vertical track crosses the SRAMs and the few in the east margin are
# taken, so a net between the two pockets runs round the column's west side
# for some 3.5 mm. where its far end is slow, a repeater at each west corner
# of the column cuts it in three.
set dbu [$block getDbUnitsPerMicron]
set column_west 1e12
set column_bottom 1e12
set column_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set column_west [expr {min($column_west, [$box xMin])}]
    set column_bottom [expr {min($column_bottom, [$box yMin])}]
    set column_top [expr {max($column_top, [$box yMax])}]
  }
}
set corner_x [expr {$column_west / double($dbu) - 2 * $sram_halo}]

set pocket_nets {}
foreach net [signal_nets $block] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  set side [pocket_of $driver $column_west $column_bottom $column_top]
  if {$side eq ""} {
    continue
  }
  set far {}
  foreach iterm [$net getITerms] {
    set other [pocket_of $iterm $column_west $column_bottom $column_top]
    if {$other eq "" || $other eq $side} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin slew_max] > $repair_pocket_slew} {
      lappend far $iterm
    }
  }
  if {[llength $far]} {
    lappend pocket_nets [list $driver $far]
  }
}

foreach item $pocket_nets {
  lassign $item driver far
  set load_pins [lmap iterm $far { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  set load_y [expr {[lindex [[[lindex $far 0] getInst] getLocation] 1] / double($dbu)}]
  set driver_y [expr {[lindex [[$driver getInst] getLocation] 1] / double($dbu)}]
  set far_repeater [insert_buffer -buffer_cell $repair_repeater -load_pins $load_pins \
    -location [list $corner_x $load_y] -buffer_name pocket_repeater -net_name pocket_net]
  set near_repeater [insert_buffer -buffer_cell $repair_repeater -load_pins [get_pins [get_name $far_repeater]/A] \
    -location [list $corner_x $driver_y] -buffer_name pocket_repeater -net_name pocket_net]
  puts "repair: [get_full_name [lindex $load_pins 0]] behind [get_name $near_repeater] and [get_name $far_repeater]"
}

# other edits
# the repairs rebuilt a tie cell 222 um away and buffered a tie net into an
# SRAM, though no limit asked for either, so ties and their nets stay
set ties [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*"]
set_dont_touch $ties
set_dont_touch [get_nets -of_objects [get_pins -of_objects $ties -filter "direction == output"]]
repair_design -slew_margin $repair_slew_margin
repair_timing -setup -setup_margin $repair_setup_margin
if {[sta::worst_slack -min] < $repair_hold_margin} {
  repair_timing -hold -hold_margin $repair_hold_margin
}

# scan_en into the sram enables
# The srams take their enable on the falling edge, so in shift the path from
# scan_en to A_MEN has half the shift period, and every other scan_en load a
# whole one. Deep in the scan_en tree that path missed flat timing by 2.9 ns,
# so the gates that hold the enables off get a branch of their own at the
# root of the tree. It is added after the timing repair, which leaves the
# rest of the repaired partition as it was, and only the branch's slew and
# load are repaired.
set scan_root [[$block findBTerm scan_en] getNet]
set port_loads [$scan_root getITerms]
if {[llength $port_loads] == 1 && [string match sg13g2_buf_* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set scan_root [[[[lindex $port_loads 0] getInst] findITerm X] getNet]
}

# the tree's nets, each with the number of inversions from the root, since
# the repairs built parts of it from inverter pairs
set tree_parity [dict create [$scan_root getName] 0]
set tree_nets [list $scan_root]
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  set net [lindex $tree_nets $index]
  set parity [dict get $tree_parity [$net getName]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set next [[$inst findITerm X] getNet]
      set flip 0
    } elseif {[string match sg13g2_inv_* $master]} {
      set next [[$inst findITerm Y] getNet]
      set flip 1
    } else {
      continue
    }
    if {$next eq "NULL" || [dict exists $tree_parity [$next getName]]} {
      continue
    }
    dict set tree_parity [$next getName] [expr {$parity ^ $flip}]
    lappend tree_nets $next
  }
}

# from each A_MEN back through buffers and inverters to the gate where the
# tree joins the enable, and that gate's input on the tree
set enable_iterms {}
set enable_ends {}
foreach memory [$block getInsts] {
  if {[[$memory getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    continue
  }
  lappend enable_ends [get_pins [$memory getName]/A_MEN]
  set gate [[[[$memory findITerm A_MEN] getNet] getFirstOutput] getInst]
  while {[regexp {^sg13g2_(buf|inv)_} [[$gate getMaster] getName]]} {
    set gate [[[[$gate findITerm A] getNet] getFirstOutput] getInst]
  }
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [dict exists $tree_parity [[$iterm getNet] getName]]} {
      lappend enable_iterms [list $iterm [dict get $tree_parity [[$iterm getNet] getName]]]
    }
  }
}
if {[llength $enable_iterms] != 4} {
  error "[llength $enable_iterms] sram enable gates found on the scan_en tree, not 4"
}

# one branch a polarity, driven from the root and placed at the port's
# buffer, or at the first cell on the port's net where repair split it
set root_driver [$scan_root getFirstOutput]
if {$root_driver ne "NULL"} {
  set root_inst [$root_driver getInst]
} else {
  set root_inst [[lindex [$scan_root getITerms] 0] getInst]
}
lassign [$root_inst getLocation] root_x root_y
set branches [dict create]
foreach item $enable_iterms {
  lassign $item iterm parity
  if {![dict exists $branches $parity]} {
    if {$parity} {
      set net [odb::dbNet_create $block scan_enable_memory_inverted]
      set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_16] scan_enable_memory_inverter]
      [$driver findITerm Y] connect $net
    } else {
      set net [odb::dbNet_create $block scan_enable_memory]
      set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] scan_enable_memory_buffer]
      [$driver findITerm X] connect $net
    }
    [$driver findITerm A] connect $scan_root
    $driver setLocation $root_x $root_y
    $driver setPlacementStatus PLACED
    dict set branches $parity $net
  }
  $iterm disconnect
  $iterm connect [dict get $branches $parity]
}
global_connect
repair_design -slew_margin $repair_slew_margin
puts "scan_en: [llength $enable_iterms] sram enable gates on [dict size $branches] branches of their own"

# legalize the new, resized and moved cells around the others
adopt_into_fences $block
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
    continue
  }
  if {[dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# new and resized cells
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]

# reroute every net whose pins changed or moved
set rerouted 0
foreach net [signal_nets $block] {
  set name [$net getName]
  if {![dict exists $signatures_before $name] || [dict get $signatures_before $name] eq [net_signature $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "repair: $added cells added, $removed removed, $resized resized, $rerouted nets to reroute"

global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $reports/9_repair_drc.rpt -verbose 1

set antenna_count [check_antennas -report_file $reports/9_repair_antennas.rpt]
puts "antenna violations after the repair: $antenna_count"

filler_placement $fill_cells
global_connect
check_placement -verbose

# the router's patches are lost once extraction runs, so write first
write_db $build/9_repair.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# the flow's own extraction, which has no sign-off wires for the new nets
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set stage 9_repair
source flow/common/report_stage.tcl
report_clock_skew > $reports/9_repair_skew.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 > $reports/9_repair_hold.rpt
unset_path_exceptions -setup -from [get_ports scan_en]
report_checks -from [get_ports scan_en] -to $enable_ends -group_path_count 4 -digits 3 \
  > $reports/9_repair_scan_enable.rpt
