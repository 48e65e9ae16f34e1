# laypnr repairs setup and hold on extracted wires, reroutes what it changed
# and takes back rounds that lose
repair_routed_timing -setup_margin 0.1 -hold_margin 0.05 -more_rounds \
  -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
