set build $::env(LEVEL_BUILD)
set design $::env(DESIGN)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# one corner a session, or the fast view takes the slow clock-to-output
foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $build/$::env(VIEW_STAGE).odb

# a routed stage is timed with its tree, on sign-off's own parasitics where
# they are given, else on the flow's extraction; a placed stage gives early
# views with ideal clocks and wires estimated from placement
if {$::env(VIEW_WIRES) eq "signoff"} {
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} elseif {$::env(VIEW_WIRES) eq "extracted"} {
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  source flow/common/lef_resistance.tcl
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} elseif {$::env(VIEW_WIRES) eq "placement"} {
  read_sdc $::env(VIEW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  error "VIEW_WIRES must be signoff, extracted or placement"
}

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_DIR)/${design}_$corner.lib
