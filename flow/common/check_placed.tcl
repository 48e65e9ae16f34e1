set build $::env(LEVEL_BUILD)
set stage $::env(CHECK_STAGE)
set mode $::env(CHECK_MODE)
set_thread_count $::env(THREADS)

foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $build/$stage.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures {}
set lines {}

# constraints read without a warning
with_output_to_variable sdc_messages { read_sdc $::env(CHECK_SDC) }
# STA-3792 only says that one net drives several input pins of a
# partition's timing view (the drain slice feeds both slice inputs), which
# the constraints cannot change
foreach line [split $sdc_messages \n] {
  if {[regexp {WARNING|ERROR} $line] && ![regexp {STA-3792} $line]} {
    lappend failures "sdc: $line"
  }
}

# every endpoint constrained, no loop or unclocked register
with_output_to_variable setup_messages { check_setup -verbose }
foreach line [split $setup_messages \n] {
  if {[regexp {^Warning|WARNING|ERROR} $line]} {
    lappend failures "constraints: $line"
  }
}
lappend lines "check_setup: [llength [lsearch -all -regexp [split $setup_messages \n] {^Warning}]] warnings"

# macros placed inside the core, on the grid, apart
set grid [$tech getManufacturingGrid]
set rows [$block getRows]
set core_x0 [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] xMin }]]
set core_y0 [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] yMin }]]
set core_x1 [tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] xMax }]]
set core_y1 [tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] yMax }]]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < $core_x0 || [$box yMin] < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1} {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro: $name at ($x, $y) is off the manufacturing grid of $grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
lappend lines "macros: [llength $macros] checked"

# every supply pin on its supply net
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif {[$net getSigType] ne $kind} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not a $kind net"
    }
  }
}
lappend lines "supply pins: $supply_pins checked"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName]} message]} {
    lappend failures "supply: grid of [$net getName]: $message"
  }
}

set report [open $build/reports/checks_$mode.rpt w]
puts $report [join $lines \n]
foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report [expr {[llength $failures] ? "FAILED: [llength $failures]" : "PASSED"}]
close $report

foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "checks of $stage in $mode mode: [llength $failures] failures"
  exit 1
}
puts "checks of $stage in $mode mode: passed"
