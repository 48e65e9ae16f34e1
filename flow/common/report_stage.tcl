set reports $build/reports
set dbu [$block getDbUnitsPerMicron]

# utilization: cells and macros over the core, which the rows span
set rows [$block getRows]
set core_x0 [lindex [lsort -integer [lmap row $rows { [$row getBBox] xMin }]] 0]
set core_y0 [lindex [lsort -integer [lmap row $rows { [$row getBBox] yMin }]] 0]
set core_x1 [lindex [lsort -integer [lmap row $rows { [$row getBBox] xMax }]] end]
set core_y1 [lindex [lsort -integer [lmap row $rows { [$row getBBox] yMax }]] end]
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0) / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set unit_count {}
set unit_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
  set path [split [$inst getName] /]
  if {[llength $path] > 1} {
    regsub {^.*\.} [lindex $path 0] {} unit
    regsub {^u_} $unit {} unit
  } else {
    set unit "(top)"
  }
  dict incr unit_count $unit
  if {![dict exists $unit_area $unit]} {
    dict set unit_area $unit 0.0
  }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}

set report [open $reports/${stage}_utilization.rpt w]
puts $report [format "core area        %12.0f um2" $core_area]
puts $report [format "cell area        %12.0f um2 in %d cells" $cell_area $cell_count]
puts $report [format "macro area       %12.0f um2" $macro_area]
puts $report [format "utilization      %12.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report ""
puts $report [format "%-20s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $unit_count]] {
  puts $report [format "%-20s %8d %12.0f" $unit [dict get $unit_count $unit] [dict get $unit_area $unit]]
}
close $report

# timing at the slow corner
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > $reports/${stage}_setup.rpt
report_checks -path_delay max -format end -group_path_count 200 > $reports/${stage}_setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
set clocks [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? "propagated clocks" : "ideal clocks"}]
set summary [open $reports/${stage}_timing.rpt w]
puts $summary [format "setup wns  %8.3f ns" [sta::worst_slack -max]]
puts $summary [format "setup tns  %8.3f ns" [sta::total_negative_slack -max]]
puts $summary [format "hold wns   %8.3f ns (%s)" [sta::worst_slack -min] $clocks]
set scenes [sta::scenes]
if {[llength $scenes] > 1} {
  foreach scene $scenes {
    puts $summary [format "%-6s setup wns %8.3f ns, tns %9.3f ns, hold wns %8.3f ns, hold tns %9.3f ns" [$scene name] \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
}
close $summary
puts "[exec cat $reports/${stage}_utilization.rpt | head -4]"
puts "[exec cat $reports/${stage}_timing.rpt]"
