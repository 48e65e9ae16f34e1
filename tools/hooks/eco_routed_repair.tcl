# laypnr's repair on extracted wires for the kit-update ECO. keep_logic holds
# it to sizes, buffers and clones, which the frozen logic check allows, and
# area is cheap at this utilization.
set_opt_config -keep_logic 1 -area_per_period 10
repair_routed_timing -setup_margin $eco_routed_setup_margin -hold_margin $eco_hold_margin -more_rounds -all_gains \
  -design_args "-slew_margin $eco_slew_margin -cap_margin $eco_cap_margin" \
  -extract_args "-ext_model_file $::env(ECO_RULES)"
