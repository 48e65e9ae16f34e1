set build $::env(LEVEL_BUILD)
set_thread_count $::env(THREADS)

read_db $build/$::env(VIEW_STAGE).odb
write_abstract_lef -bloat_occupied_layers $build/$::env(DESIGN).lef
