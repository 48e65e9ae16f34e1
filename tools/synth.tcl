set design $::env(DESIGN)
set out $::env(SYNTH_OUT)

set_thread_count $::env(THREADS)

# cells first, since the first library sets the units, macros last
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}
read_lef -tech $::env(TECH_LEF)
if {$::env(SYNTH_DONT_USE) ne ""} {
  set_dont_use $::env(SYNTH_DONT_USE)
}

# registers keep the names and values of the RTL, so that the sign-off
# structure check and the equivalence check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units stay as modules so that cells can be counted by unit
set_keep_hierarchy -all -across

set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $module
  }
}
# SYNTH_DEFINES holds NAME=VALUE words, such as DRB_N_SLICES=32
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend defines -define $define
  }
}
read_rtl -top $design {*}$boxes {*}$defines {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)

synthesize -stages $out/stages

report_results > $out/synth_results.rpt
report_cell_usage > $out/synth_units.rpt
report_checks -path_count 20 > $out/synth_timing.rpt
write_netlist $out/synth.v
