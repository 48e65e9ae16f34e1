# worst setup and hold by clock and corner, into build/drb/reports/STAGE_summary.rpt
proc write_summary {stage} {
  set lines {}
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach clock {clk_core clk_link clk_reg} {
      set row [format "%-5s %-8s" $corner $clock]
      foreach {check delay} {setup max hold min} {
        set worst [find_timing_paths -path_delay $delay -path_group $clock -group_path_count 1 -corner $corner]
        set failing [find_timing_paths -path_delay $delay -path_group $clock -group_path_count 100000 -slack_max 0 -corner $corner]
        set tns 0.0
        foreach path $failing {
          set tns [expr {$tns + [get_property $path slack]}]
        }
        if {[llength $worst]} {
          append row [format "  %s wns %8.3f tns %9.3f fail %5d" $check [get_property [lindex $worst 0] slack] $tns [llength $failing]]
        } else {
          append row [format "  %s no path" $check]
        }
      }
      lappend lines $row
    }
  }
  set report [open $::build/reports/${stage}_summary.rpt w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
}

# clock arrival at each partition's clock pin against the top's registers
proc write_latency {stage} {
  set lines {}
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach {name column row orientation} $::partition_places {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $name/clk_core]}
      if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text whole early late]} {
        error "no clock arrival at $name/clk_core in corner $corner"
      }
      lappend lines [format "%-5s %-10s clk_core pin  early %6.3f late %6.3f ns" $corner $name $early $late]
    }
  }
  set report [open $::build/reports/${stage}_latency.rpt w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
}
