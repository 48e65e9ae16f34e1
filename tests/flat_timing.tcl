source flow/drb/settings.tcl
source flow/ingest/settings/floorplan.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_run $::env(FLAT_TOP_RUN)
set partition_run $::env(FLAT_PARTITION_RUN)
set misses 0
set lines {}

proc judge {name judged slack failing} {
  global misses lines mode corner
  if {!$judged} {
    set verdict "info"
  } elseif {$slack eq "" || $slack >= 0} {
    set verdict "ok"
  } else {
    set verdict "MISS"
    incr misses
  }
  set shown [expr {$slack eq "" ? "no path" : [format "%9.3f ns" $slack]}]
  lappend lines [format "%-5s %-4s %-34s %12s %7d failing  %s" $mode $corner $name $shown $failing $verdict]
}

proc need_file {path} {
  if {![file readable $path]} {
    error "missing $path"
  }
  return $path
}

# the run names each parasitics file after its corner
proc corner_spef {run corner} {
  set found [glob -nocomplain -directory $run/parasitics "${corner}*.spef"]
  if {[llength $found] != 1} {
    error "expected one $run/parasitics/${corner}*.spef, found [llength $found]"
  }
  return [lindex $found 0]
}

proc worst {delay args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc failing {delay args} {
  llength [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 {*}$args]
}

set status [catch {
  foreach library $::env(FLAT_LIBS) {
    read_liberty [need_file $library]
  }
  read_verilog [need_file $partition_run/layout/final.v]
  read_verilog [need_file $top_run/layout/final.v]
  if {![link_design -hier -no_black_boxes drb]} {
    error "drb does not link: a cell has no Liberty view"
  }

  # parasitics
  set instances {}
  foreach {name column row orientation} $partition_places {
    if {[llength [get_cells $name]] != 1} {
      error "no partition instance $name"
    }
    lappend instances $name
  }
  set top_spef [corner_spef $top_run $corner]
  set partition_spef [corner_spef $partition_run $corner]
  read_spef $top_spef
  foreach instance $instances {
    read_spef -path $instance $partition_spef
  }

  # constraints
  # with the tree built, port delays count from the mean clock arrival at
  # the registers, which here include the partitions' own
  set ::clock_tree_built 1
  read_sdc [need_file $::env(FLAT_SDC)]
  set_propagated_clock [all_clocks]

  # the top's constraints see each partition as a box, so the SRAM read
  # capture gets the two-cycle setup and matching hold of the partition's
  # own function-mode constraints here
  if {$mode eq "func"} {
    set memories [get_cells -hierarchical -filter "ref_name == $sram_master"]
    if {[llength $memories] != 4 * [llength $instances]} {
      error "found [llength $memories] SRAMs for [llength $instances] partitions"
    }
    set_multicycle_path -setup 2 -from $memories
    set_multicycle_path -hold 1 -from $memories
  }

  # a load set after the parasitics is timed wrongly until they are read
  # again, and the SDC's set_load came after the first read
  read_spef $top_spef

  # annotation, tie cells aside
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated {}
  foreach line [split $annotation "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $line]} {
      continue
    }
    if {![regexp {^\S+$} $line]} {
      error "unread annotation line: $line"
    }
    set pin [get_pins -quiet $line]
    if {[llength $pin] && [string match sg13g2_tie* [get_property [get_property $pin instance] ref_name]]} {
      continue
    }

    # a driver with no load has no wire to annotate. the driver can be a
    # cell's pin or an input port, such as the unread register-port bits.
    set driver [expr {[llength $pin] ? $pin : [get_ports -quiet $line]}]
    if {[llength $driver]} {
      set net [get_nets -quiet -of_objects $driver]
      if {[llength $net] && ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          && ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        continue
      }
    }
    lappend unannotated $line
  }
  if {![regexp {Found [0-9]+ unannotated drivers} $annotation] || ![regexp {Found [0-9]+ partially unannotated drivers} $annotation]} {
    error "no annotation summary"
  }
  set judged [expr {[llength $unannotated] == 0}]
  lappend lines [format "%-5s %-4s %-34s %12s %7d drivers  %s" $mode $corner "unannotated drivers, ties and unloaded aside" "" [llength $unannotated] [expr {$judged ? "ok" : "MISS"}]]
  if {!$judged} {
    incr misses
    foreach name [lrange $unannotated 0 9] {
      lappend lines "      unannotated: $name"
    }
  }

  # worst slack by capturing clock
  # setup is judged at the slow corner, hold at both
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  foreach clock $clocks {
    set to [list -to [get_clocks $clock]]
    judge "setup $clock" [expr {$corner eq "slow"}] [worst max {*}$to] [failing max {*}$to]
    judge "hold $clock" 1 [worst min {*}$to] [failing min {*}$to]
  }

  # paths across the partitions' pins, budgets included
  set inward {}
  set outward {}
  foreach instance $instances {
    foreach pin [get_pins $instance/*] {
      if {[llength [get_property $pin clocks]]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inward $pin
      } else {
        lappend outward $pin
      }
    }
  }
  foreach {name pins} [list "into partitions" $inward "out of partitions" $outward] {
    set through [list -through $pins]
    judge "setup $name" [expr {$corner eq "slow"}] [worst max {*}$through] [failing max {*}$through]
    judge "hold $name" 1 [worst min {*}$through] [failing min {*}$through]
  }

  if {[info exists ::env(FLAT_CLOCK_REPORT)] && $::env(FLAT_CLOCK_REPORT) ne ""} {
    source tests/clock_report.tcl
  }
} message]

set report [open $::env(FLAT_REPORT) w]
puts $report "$mode $corner: $top_run, $partition_run, $::env(FLAT_SDC)"
foreach line $lines {
  puts $report $line
}
if {$status} {
  puts $report "could not time: $message"
}
puts $report [expr {$status ? "ERROR" : ($misses ? "FAIL $misses misses" : "PASS")}]
close $report
puts [exec cat $::env(FLAT_REPORT)]
exit $status
