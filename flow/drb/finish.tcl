source flow/drb/settings.tcl
set stage_input 7_route
set ::clock_tree_built 1
source flow/common/load.tcl
source flow/common/lef_resistance.tcl
source flow/drb/scan_timing.tcl
source flow/drb/summary.tcl
set_propagated_clock [all_clocks]

# fill
# Plain fill cells only: the kit's decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $build/reports/8_finish_drc.rpt
puts "router check markers after fill: [regexp -all {violation type:} [read [open $build/reports/8_finish_drc.rpt]]]"
set antenna_nets [check_antennas -report_file $build/reports/8_finish_antenna.rpt]
puts "antenna nets after fill: $antenna_nets"

write_db $build/8_finish.odb
write_def $build/8_finish.def

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set stage 8_finish
source flow/common/report_stage.tcl
write_summary 8_finish
