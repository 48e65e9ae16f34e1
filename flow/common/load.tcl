set build $::env(LEVEL_BUILD)
set_thread_count $::env(THREADS)

# FAST_LIBS, where given, adds the fast corner for hold repair
if {[info exists ::env(FAST_LIBS)] && $::env(FAST_LIBS) ne ""} {
  define_corners slow fast
  foreach library $::env(LIBS) {
    read_liberty -corner slow $library
  }
  foreach library $::env(FAST_LIBS) {
    read_liberty -corner fast $library
  }
} else {
  foreach library $::env(LIBS) {
    read_liberty $library
  }
}
read_db $build/$stage_input.odb
source flow/common/read_constraints.tcl
set lef_resistance {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend lef_resistance $layer [$layer getResistance]
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(LAYOUT_DONT_USE) ne ""} {
  set_dont_use $::env(LAYOUT_DONT_USE)
}

set block [ord::get_db_block]
