set build $::env(LEVEL_BUILD)
set_thread_count $::env(THREADS)

read_db $build/9_eco.odb
write_abstract_lef -bloat_occupied_layers $build/ingest.lef
