set ::clock_tree_built 1
set stage_input 7_route
source flow/common/load.tcl
source flow/ingest/settings/finish.tcl
set_propagated_clock [all_clocks]
source flow/ingest/flow_timing.tcl
set reports $build/reports

filler_placement $fill_cells
global_connect
check_placement -verbose

# the router's patches are lost once extraction runs, so write first.
# sign-off extracts this DEF for the routed repair.
write_db $build/8_finish.odb
write_def $build/8_finish.def

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set stage 8_finish
source flow/common/report_stage.tcl
report_clock_skew > $reports/8_finish_skew.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 > $reports/8_finish_hold.rpt
