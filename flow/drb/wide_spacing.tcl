# Wide-line spacing of the power grid: the kit recommends a least space
# beside a line wider than a given width, over a parallel run longer than a
# given length. The proc reads the supply nets' special wires and pin shapes
# on one layer, vias left out, and fails the stage at any pair of them, one
# wider than the width, that runs parallel for more than the run at a gap
# above zero and below the spacing. Each pair is reported once.
proc check_wide_spacing {block layer_name width run spacing} {
  set dbu [$block getDbUnitsPerMicron]
  set lines {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne $layer_name} {
          continue
        }
        lappend lines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
          lappend lines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "[$bterm getName] pin"]
        }
      }
    }
  }
  if {[llength $lines] == 0} {
    error "wide-line spacing: no supply wires on $layer_name"
  }
  set width_dbu [expr {round($width * $dbu)}]
  set run_dbu [expr {round($run * $dbu)}]
  set spacing_dbu [expr {round($spacing * $dbu)}]
  set misses 0
  set count [llength $lines]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $lines $i] axl ayl axh ayh anet
    set awide [expr {min($axh - $axl, $ayh - $ayl) > $width_dbu}]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $lines $j] bxl byl bxh byh bnet
      set bwide [expr {min($bxh - $bxl, $byh - $byl) > $width_dbu}]
      if {!$awide && !$bwide} {
        continue
      }
      set gap_y [expr {max($byl - $ayh, $ayl - $byh)}]
      set gap_x [expr {max($bxl - $axh, $axl - $bxh)}]
      set run_x [expr {min($axh, $bxh) - max($axl, $bxl)}]
      set run_y [expr {min($ayh, $byh) - max($ayl, $byl)}]
      foreach {gap along} [list $gap_y $run_x $gap_x $run_y] {
        if {$gap > 0 && $gap < $spacing_dbu && $along > $run_dbu} {
          incr misses
          puts [format "wide-line spacing: %s (%.2f %.2f %.2f %.2f) and %s (%.2f %.2f %.2f %.2f) on %s are %.2f um apart over %.2f um, under %.2f um" \
            $anet [expr {$axl / double($dbu)}] [expr {$ayl / double($dbu)}] [expr {$axh / double($dbu)}] [expr {$ayh / double($dbu)}] \
            $bnet [expr {$bxl / double($dbu)}] [expr {$byl / double($dbu)}] [expr {$bxh / double($dbu)}] [expr {$byh / double($dbu)}] \
            $layer_name [expr {$gap / double($dbu)}] [expr {$along / double($dbu)}] $spacing]
        }
      }
    }
  }
  if {$misses > 0} {
    error "wide-line spacing: $misses pairs of supply lines on $layer_name closer than $spacing um"
  }
  puts [format "wide-line spacing: %d supply lines and pin shapes on %s, none wider than %.1f um within %.1f um of another over more than %.1f um" \
    $count $layer_name $width $spacing $run]
}
