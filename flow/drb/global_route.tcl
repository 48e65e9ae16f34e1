source flow/drb/settings.tcl
set stage_input 5_cts
set ::clock_tree_built 1
source flow/common/load.tcl
source flow/drb/scan_timing.tcl
source flow/drb/summary.tcl
set_propagated_clock [all_clocks]
set_dont_use $closing_dont_use

set antenna_master [[ord::get_db] findMaster $antenna_cell]

# antenna cells at the partitions
# The router cannot see the gates behind a partition's inputs, nor the
# driver behind its outputs, where the abstract holds no antenna values.
# Each input pin and each gate that a partition drives gets a diode beside
# it.
proc add_diode {block master net x y name} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  return $inst
}

set diodes {}
foreach {name column row orientation} $partition_places {
  set partition [$block findInst $name]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [string map {[ _ ] {}} [[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend diodes [add_diode $block $antenna_master $net $x $y "antenna_${name}_$pin"]
      continue
    }
    set load_index 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} {
        continue
      }
      lassign [[$load getInst] getLocation] x y
      lappend diodes [add_diode $block $antenna_master $net $x $y "antenna_${name}_${pin}_$load_index"]
      incr load_index
    }
  }
}
set_dont_touch [get_cells [lmap diode $diodes {$diode getName}]]
puts "antenna cells at partition pins: [llength $diodes]"

global_connect
detailed_placement
check_placement -verbose

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $build/reports/6_grt_congestion.rpt -verbose
estimate_parasitics -global_routing

set stage 6_1_grt
source flow/common/report_stage.tcl
write_summary 6_1_grt

# repair on global routes
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing

# antenna repair on global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
global_connect
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
set violations [check_antennas -report_file $build/reports/6_grt_antenna.rpt]
puts "antenna nets after repair: $violations"

estimate_parasitics -global_routing
set stage 6_grt
source flow/common/report_stage.tcl
write_summary 6_grt
write_latency 6_grt
report_clock_skew > $reports/6_grt_skew.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -digits 3 > $reports/6_grt_hold.rpt

write_db $build/6_grt.odb
write_def $build/6_grt.def
