source flow/eco/settings.tcl
source flow/eco/load.tcl
source flow/eco/$::env(DESIGN).tcl
set stage eco_4_finish

filler_placement $fill_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $reports/${stage}_drc.rpt
puts "router check markers after fill: [regexp -all {violation type:} [read [open $reports/${stage}_drc.rpt]]]"

# the router's patches are lost once extraction runs, so write first
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# the flow's own extraction at the new capacitance
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
source flow/common/report_stage.tcl
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -digits 3 > $reports/${stage}_hold.rpt
