set build $::env(LEVEL_BUILD)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# one corner a session, or the fast view takes the slow clock-to-output
foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $build/4_place.odb
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ingest_$corner -cell_name ingest $build/ingest_$corner.lib
