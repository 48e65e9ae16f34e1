set build $::env(LEVEL_BUILD)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# one corner a session, or the fast view takes the slow clock-to-output
foreach library $::env(LIBS) {
  read_liberty $library
}
set stage $::env(VIEW_STAGE)
read_db $build/$stage.odb

# the placed stage gives early views for the top, with ideal clocks and
# wires estimated from placement
if {$stage eq "9_eco"} {
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  read_sdc $::env(VIEW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

write_timing_model -library_name ingest_$corner -cell_name ingest $::env(VIEW_DIR)/ingest_$corner.lib
