set build $::env(LEVEL_BUILD)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# one corner a session, or the fast view takes the slow clock-to-output
foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $build/8_finish.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

write_timing_model -library_name ingest_$corner -cell_name ingest $build/ingest_$corner.lib
