# pins by edge, each edge in order: west and east from south to north,
# south and north from west to east
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set rows {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set gaps [dict create \
    west [expr {[$box xMin] - [$die xMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  set along [expr {$edge in {west east} ? $y : $x}]
  set layer ""
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
    }
  }
  lappend rows [list $edge $along [$bterm getName] $x $y $layer]
}

set file [open $::env(PIN_ORDER) w]
puts $file [format "%-6s %5s %-24s %10s %10s %s" edge order pin x_um y_um layer]
foreach edge {west east south north} {
  set order 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name x y layer
    puts $file [format "%-6s %5d %-24s %10.3f %10.3f %s" $edge $order $name $x $y $layer]
    incr order
  }
}
close $file
