set build $::env(LEVEL_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

define_corners slow fast
foreach library $::env(LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/lef_resistance.tcl
