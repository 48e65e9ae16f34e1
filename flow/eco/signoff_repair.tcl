source flow/eco/settings.tcl
source flow/eco/load.tcl
source flow/eco/$::env(DESIGN).tcl
source flow/eco/edits.tcl

# sign-off's extraction of the repaired layout, one file a corner
set parasitics $::env(ECO_PARASITICS)
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef

set stage eco_3_signoff_wires
source flow/common/report_stage.tcl

eco_route_layers
set_dont_use $banned_cells
global_route -start_incremental
set snapshot [take_snapshot $block]

set ties [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*"]
set_dont_touch $ties
set_dont_touch [get_nets -of_objects [get_pins -of_objects $ties -filter "direction == output"]]

# the pocket nets of the drain reader read about 12 % more load at sign-off
# than in the router's extraction, which left their small drivers 0.5 ns
# short. here they are sized against sign-off's own wires.
set_opt_config -keep_logic 1 -area_per_period $eco_area_per_period
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

eco_adopt $block
legalize_changed $block $snapshot
set stage eco_3_signoff_repair
report_changes $block $snapshot $reports/${stage}_changes.rpt
set unrouted [unroute_changed $block $snapshot]
puts "repair: [exec cat $reports/${stage}_changes.rpt]"
puts "repair: $unrouted nets to reroute"

global_route -end_incremental
eco_detailed_route $reports/${stage}_drc.rpt
set antenna_count [check_antennas -report_file $reports/${stage}_antennas.rpt]
puts "antenna violations after the repair: $antenna_count"

write_db $build/$stage.odb
write_def $build/$stage.def
