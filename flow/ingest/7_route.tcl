set ::clock_tree_built 1
set stage_input 6_groute
source flow/common/load.tcl
source flow/ingest/settings/cts.tcl
set_propagated_clock [all_clocks]
source flow/ingest/flow_timing.tcl

set_routing_layers -signal Metal2-Metal5
set reports $build/reports

detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $reports/7_route_drc.rpt -verbose 1

# ties and their nets stay as placed
# The repair on extracted wires added tie cells and legalized one 430 um
# from the SRAM mask pin that it holds, whose wire then broke the slew
# limit at sign-off, though a tie never switches.
set ties [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*"]
set_dont_touch $ties
set_dont_touch [get_nets -of_objects [get_pins -of_objects $ties -filter "direction == output"]]

# timing repair on extracted wires, where the router offers one
if {[info exists ::env(ROUTED_REPAIR)] && $::env(ROUTED_REPAIR) ne ""} {
  source $::env(ROUTED_REPAIR)
}

set antenna_count [check_antennas -report_file $reports/7_route_antennas.rpt]
puts "antenna violations after routing: $antenna_count"
set wiring_faults [check_wiring]
puts "wiring faults after routing: $wiring_faults"

write_db $build/7_route.odb
write_def $build/7_route.def
