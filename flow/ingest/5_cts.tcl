set stage_input 4_place
source flow/common/load.tcl
source flow/ingest/settings/cts.tcl
source flow/common/fences.tcl

set_routing_layers -signal Metal2-Metal5
set_dont_use $hold_dont_use

# port buffers
# sign-off wants a buffer at every port. the clock input is left to the tree.
buffer_ports
adopt_into_fences $block
detailed_placement
estimate_parasitics -placement

# clock tree
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

# port budgets follow the tree from here on
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]
source flow/ingest/flow_timing.tcl
estimate_parasitics -placement

set stage 5_1_tree
source flow/common/report_stage.tcl
report_clock_skew > $reports/5_1_tree_skew.rpt

# repair at both corners
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
adopt_into_fences $block
detailed_placement
check_placement -verbose

set stage 5_cts
source flow/common/report_stage.tcl
report_clock_skew > $reports/5_cts_skew.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 > $reports/5_cts_hold.rpt

write_db $build/5_cts.odb
write_def $build/5_cts.def
