source flow/drb/settings.tcl
set stage_input 6_grt
set ::clock_tree_built 1
source flow/common/load.tcl
source flow/common/lef_resistance.tcl
source flow/drb/scan_timing.tcl
source flow/drb/summary.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $build/reports/7_route_drc.rpt -droute_end_iter 64 -verbose 1

# repair on extracted wires
source $::env(ROUTED_REPAIR)

drt::check_drc -output_file $build/reports/7_route_check.rpt
puts "router check markers: [regexp -all {violation type:} [read [open $build/reports/7_route_check.rpt]]]"
set antenna_nets [check_antennas -report_file $build/reports/7_route_antenna.rpt]
puts "antenna nets: $antenna_nets"

write_db $build/7_route.odb
write_def $build/7_route.def
