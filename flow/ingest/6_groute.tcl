set ::clock_tree_built 1
set stage_input 5_cts
source flow/common/load.tcl
source flow/ingest/settings/cts.tcl
source flow/ingest/settings/groute.tcl
source flow/common/fences.tcl
set_propagated_clock [all_clocks]
source flow/ingest/flow_timing.tcl
set_dont_use $hold_dont_use

set_routing_layers -signal Metal2-Metal5
foreach {layer adjustment} $groute_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $build/reports/6_groute_congestion.rpt -verbose
estimate_parasitics -global_routing

set stage 6_1_groute
source flow/common/report_stage.tcl

# repair only where the routes lost what the tree stage held
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  global_route -start_incremental
  repair_design -max_wire_length $max_wire_length
  repair_timing -setup -setup_margin [expr {$setup_margin / 2}]
  repair_timing -hold -hold_margin $hold_margin
  adopt_into_fences $block
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
adopt_into_fences $block
check_placement -verbose
set antenna_count [check_antennas -report_file $reports/6_groute_antennas.rpt]
puts "antenna violations after repair: $antenna_count"

set stage 6_groute
source flow/common/report_stage.tcl
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 > $reports/6_groute_hold.rpt

write_guides $build/6_groute.guide
write_db $build/6_groute.odb
write_def $build/6_groute.def
