set clock_lines {}

proc clock_row {name early late} {
  global clock_lines
  if {![llength $early]} {
    lappend clock_lines [format "  %-40s %6s" $name "none"]
    return
  }
  set least [tcl::mathfunc::min {*}$early]
  set most [tcl::mathfunc::max {*}$late]
  set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $early])}]
  lappend clock_lines [format "  %-40s %6d %8.3f %8.3f %8.3f %8.3f" $name [llength $early] $least $most $mean [expr {$most - $least}]]
}

# latency of a pin against the source edge that reaches it as a rise
proc latencies {pins edge_time} {
  set early {}
  set late {}
  foreach pin $pins {
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {$min eq "" || $max eq "" || abs($max) > 1e6} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend early [expr {$min - $edge_time}]
    lappend late [expr {$max - $edge_time}]
  }
  list $early $late
}

lappend clock_lines "$mode $corner: [file tail $top_run] and [file tail $partition_run], SDC derates included"
lappend clock_lines [format "  %-40s %6s %8s %8s %8s %8s" "" "pins" "least" "most" "mean" "spread"]

foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set clock_object [get_clocks $clock]
  set period [get_property $clock_object period]
  lassign [lmap edge [$clock_object waveform] {expr {$edge * 1e9}}] rise_time fall_time
  lappend clock_lines "$clock, period $period ns, latency in ns from the port"

  set registers {}
  foreach pin [all_registers -clock_pins -clock $clock_object] {
    if {[get_property [get_property $pin instance] ref_name] ne $sram_master} {
      lappend registers $pin
    }
  }
  set own {}
  set all_early {}
  set all_late {}
  foreach pin $registers {
    set inside 0
    foreach instance $instances {
      if {[string match $instance/* [get_full_name $pin]]} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend own $pin
    }
  }
  lassign [latencies $own $rise_time] early late
  clock_row "top registers" $early $late
  lappend all_early {*}$early
  lappend all_late {*}$late

  foreach instance $instances {
    set clock_pins [lmap pin [get_pins $instance/*] {expr {$clock in [lmap found [get_property $pin clocks] {get_name $found}] ? $pin : [continue]}}]
    if {![llength $clock_pins]} {
      continue
    }
    lassign [latencies $clock_pins $rise_time] pin_early pin_late
    clock_row "$instance clock pin" $pin_early $pin_late

    set inner [lmap pin $registers {expr {[string match $instance/* [get_full_name $pin]] ? $pin : [continue]}}]
    lassign [latencies $inner $rise_time] early late
    clock_row "$instance registers" $early $late
    lappend all_early {*}$early
    lappend all_late {*}$late
    set pin_mean [expr {([lindex $pin_early 0] + [lindex $pin_late 0]) / 2}]
    clock_row "$instance registers from its pin" [lmap value $early {expr {$value - $pin_mean}}] [lmap value $late {expr {$value - $pin_mean}}]

    # the SRAMs are clocked through an inverter, on the falling edge
    set memories [get_pins -quiet $instance/*/u_memory/A_CLK]
    lassign [latencies $memories $fall_time] early late
    clock_row "$instance SRAM clock pins" $early $late
  }
  clock_row "all registers" $all_early $all_late

  with_output_to_variable skew {report_clock_skew -setup -clock $clock_object}
  foreach line [split [string trimright $skew] "\n"] {
    lappend clock_lines "    $line"
  }
}

set clock_file [open $::env(FLAT_CLOCK_REPORT) w]
puts $clock_file [join $clock_lines "\n"]
close $clock_file
