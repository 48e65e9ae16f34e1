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
# the platform's RC script writes its own figures over the resistance of
# every routing and cut layer in the database. estimates do not read them,
# but extraction does, and gave long wires half the resistance that
# sign-off's extraction gives them (1,670 against 3,319 ohms on the drain
# reader's longest pocket net), so the LEF's values go back.
set lef_resistance {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    dict set lef_resistance $layer [$layer getResistance]
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
dict for {layer resistance} $lef_resistance {
  $layer setResistance $resistance
}
