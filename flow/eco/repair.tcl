source flow/eco/settings.tcl
source flow/eco/load.tcl
source flow/eco/$::env(DESIGN).tcl
source flow/eco/edits.tcl

# sign-off's extraction of the swapped layout, one file a corner
set parasitics $::env(ECO_PARASITICS)
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef

set stage eco_2_signoff_wires
source flow/common/report_stage.tcl
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -digits 3 > $reports/${stage}_hold.rpt

eco_route_layers
set_dont_use $banned_cells
set snapshot [take_snapshot $block]

# ties and their nets stay, as in the frozen routed repair
set ties [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*"]
set_dont_touch $ties
set_dont_touch [get_nets -of_objects [get_pins -of_objects $ties -filter "direction == output"]]

# sign-off's frozen logic allows sizes, buffers and inverter pairs only.
# a repair on sign-off's parasitics alone only resized cells and took back
# every buffer it tried (-0.582 to -0.555 ns), so the router's repair
# extracts, routes and extracts again after each round.
set_opt_config -keep_logic 1 -area_per_period $eco_area_per_period
dict for {layer resistance} $lef_cut_resistance {
  $layer setResistance $resistance
}
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -more_rounds \
  -design_args "-slew_margin $eco_slew_margin -cap_margin $eco_cap_margin" \
  -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"

set stage eco_2_repair
report_changes $block $snapshot $reports/${stage}_changes.rpt
puts "repair: [exec cat $reports/${stage}_changes.rpt]"
set antenna_count [check_antennas -report_file $reports/${stage}_antennas.rpt]
puts "antenna violations after the repair: $antenna_count"
set wiring_faults [check_wiring]
puts "wiring faults after the repair: $wiring_faults"

write_db $build/$stage.odb
write_def $build/$stage.def
