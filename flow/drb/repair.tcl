source flow/drb/settings.tcl
set stage_input 8_finish
set ::clock_tree_built 1
source flow/common/load.tcl
source flow/common/lef_resistance.tcl
source flow/drb/scan_timing.tcl
source flow/drb/summary.tcl
source flow/common/fences.tcl
set_propagated_clock [all_clocks]
set reports $build/reports

# sign-off's parasitics, one file a corner
set parasitics $::env(SIGNOFF_PARASITICS)
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef

set stage 9_0_signoff_wires
source flow/common/report_stage.tcl
write_summary 9_0_signoff_wires

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set_dont_use $closing_dont_use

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

# repair on sign-off's own wires
# The route stage has cut the long wires already. Cutting them again here
# at 400 um put 2,325 buffers on wires whose parasitics were then only
# estimated, and setup fell from -0.161 to -0.399 ns on the flow's
# extraction. Setup repair keeps the repeaters for the same reason.
set repair_setup_margin 0.15
set repair_hold_margin 0.05
set ties [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*"]
set_dont_touch $ties
set_dont_touch [get_nets -of_objects [get_pins -of_objects $ties -filter "direction == output"]]
set_dont_touch [get_cells antenna_*]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $repair_setup_margin -skip_buffer_removal
if {[sta::worst_slack -min] < $repair_hold_margin} {
  repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent $hold_buffer_percent
}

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

# new, removed and resized cells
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
detailed_route -output_drc $reports/9_repair_drc.rpt -droute_end_iter 64 -verbose 1
drt::check_drc -output_file $reports/9_repair_check.rpt
puts "router check markers: [regexp -all {violation type:} [read [open $reports/9_repair_check.rpt]]]"
set antenna_nets [check_antennas -report_file $reports/9_repair_antenna.rpt]
puts "antenna nets after the repair: $antenna_nets"

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build/9_repair.odb

# the flow's own extraction, with the LEF's resistance as sign-off reads it
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set stage 9_repair
source flow/common/report_stage.tcl
write_summary 9_repair
