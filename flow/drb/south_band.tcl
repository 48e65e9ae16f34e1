source flow/drb/settings.tcl
set stage_input 10_eco
set ::clock_tree_built 1
source flow/common/load.tcl
source flow/common/lef_resistance.tcl
source flow/drb/scan_timing.tcl
source flow/drb/summary.tcl
set_propagated_clock [all_clocks]
set reports $build/reports

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# south band
# Between the keep-out and the lowest regular TopMetal2 strap above it, the
# TopMetal1 straps east of the keep-out's west edge meet no TopMetal2 strap,
# and the grid generator joins them with a pair of its own at the layer's
# least spacing. That breaks the kit's recommended spacing beside wide lines.
# The pair is moved apart here, on the routed database, each line with the
# vias along it, so that placement, clock tree and routing stay as they are.
# Only supply wires and pins on TopMetal2 and their TopMetal1 vias move.
set keepout_top 0.0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getName] eq "TopMetal2" && [$box yMin] == 0} {
    set keepout_top [expr {max($keepout_top, [$box yMax] / double($dbu))}]
  }
}
if {$keepout_top == 0.0} {
  error "no TopMetal2 obstruction of the keep-out at the south edge"
}

# lowest regular strap that starts above the keep-out
set strap 0
while {$core_bottom + $top_strap_pitch / 4 + $strap * $top_strap_pitch / 2 - $top_strap_width / 2 < $keepout_top} {
  incr strap
}
set strap_above [expr {$core_bottom + $top_strap_pitch / 4 + $strap * $top_strap_pitch / 2 - $top_strap_width / 2}]
set band_bottom [expr {$keepout_top + $top_strap_wide_spacing}]
set band_top [expr {$strap_above - $top_strap_wide_spacing}]
set pair_height [expr {2 * $top_strap_width + $top_strap_wide_spacing}]
if {$band_top - $band_bottom < $pair_height} {
  error [format "south band %.2f to %.2f um cannot hold a TopMetal2 pair of %.2f um" $band_bottom $band_top $pair_height]
}
set pair_bottom [expr {round(($band_bottom + $band_top - $pair_height) / 2 / 0.01) * 0.01}]

# the grid generator's lines between the keep-out and that strap
set lines {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] ne "TopMetal2"} {
        continue
      }
      set low [expr {[$box yMin] / double($dbu)}]
      set high [expr {[$box yMax] / double($dbu)}]
      if {$low > $keepout_top && $high < $strap_above} {
        lappend lines [list $low $box $swire $net_name]
      }
    }
  }
}
if {[llength $lines] != 2} {
  error "south band: [llength $lines] TopMetal2 supply lines between $keepout_top and $strap_above um, not a pair"
}
set lines [lsort -real -index 0 $lines]
if {[lindex $lines 0 3] eq [lindex $lines 1 3]} {
  error "south band: both TopMetal2 lines belong to [lindex $lines 0 3]"
}

# the same via with as many cut rows as fit a crossing of the given height
proc fitting_via {block via height} {
  set params [$via getViaParams]
  set pitch [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
  set enclosure [expr {max([$params getYTopEnclosure], [$params getYBottomEnclosure])}]
  set rows [expr {($height - 2 * $enclosure - [$params getYCutSize]) / $pitch + 1}]
  if {$rows < 1} {
    return NULL
  }
  if {$rows >= [$params getNumCutRows]} {
    return $via
  }
  set name [regsub {_(\d+)_(\d+)_(\d+)_(\d+)_(\d+)_(\d+)$} [$via getName] ""]
  set cut_height [expr {($rows - 1) * $pitch + [$params getYCutSize] + 2 * $enclosure}]
  set name [format "%s_%d_%d_%d_%d_%d_%d" $name [expr {[[$via getBBox] xMax] - [[$via getBBox] xMin]}] $cut_height \
    $rows [$params getNumCutCols] $pitch $pitch]
  set fitted [$block findVia $name]
  if {$fitted eq "NULL"} {
    set fitted [odb::dbVia_create $block $name]
    $fitted setViaGenerateRule [$via getViaGenerateRule]
    $params setNumCutRows $rows
    $fitted setViaParams $params
  }
  return $fitted
}

set grid [[$block getTech] getManufacturingGrid]
set targets [list $pair_bottom [expr {$pair_bottom + $top_strap_width + $top_strap_wide_spacing}]]
foreach line $lines target $targets {
  lassign $line low box swire net_name
  if {abs(([$box yMax] - [$box yMin]) / double($dbu) - $top_strap_width) > 0.001} {
    error "south band: the $net_name line at $low um is not $top_strap_width um wide"
  }
  set shift [expr {round(($target - $low) * $dbu)}]
  set x_low [$box xMin]
  set x_high [$box xMax]
  set y_low [$box yMin]
  set y_high [$box yMax]
  set layer [$box getTechLayer]
  set shape [$box getWireShapeType]

  # vias whose cuts lie under the line, each with the TopMetal1 strap below it
  set vias {}
  foreach via_box [$swire getWires] {
    if {![$via_box isVia]} {
      continue
    }
    set via [$via_box getBlockVia]
    if {$via eq "NULL" || [[$via getTopLayer] getName] ne "TopMetal2"} {
      continue
    }
    lassign [$via_box getViaXY] x y
    if {$x < $x_low || $x > $x_high || $y < $y_low || $y > $y_high} {
      continue
    }
    set strap ""
    foreach strap_box [$swire getWires] {
      if {![$strap_box isVia] && [[$strap_box getTechLayer] getName] eq "TopMetal1" &&
          [$strap_box xMin] <= [$via_box xMin] && [$strap_box xMax] >= [$via_box xMax] &&
          [$strap_box yMin] <= [$via_box yMin] && [$strap_box yMax] >= [$via_box yMax]} {
        set strap $strap_box
      }
    }
    if {$strap eq ""} {
      error "south band: no TopMetal1 strap under the $net_name via at $x $y"
    }
    lappend vias [list $via $x [$via_box getWireShapeType] $via_box [$strap yMin] [$strap yMax]]
  }
  if {[llength $vias] == 0} {
    error "south band: the $net_name line at $low um has no vias"
  }

  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire $layer $x_low [expr {$y_low + $shift}] $x_high [expr {$y_high + $shift}] $shape

  # the grid's TopMetal2 lines are supply pins too
  set pin_boxes 0
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[$pin_box getTechLayer] eq $layer && [$pin_box xMin] == $x_low && [$pin_box xMax] == $x_high &&
          [$pin_box yMin] == $y_low && [$pin_box yMax] == $y_high} {
        odb::dbBox_destroy $pin_box
        odb::dbBox_create $bpin $layer $x_low [expr {$y_low + $shift}] $x_high [expr {$y_high + $shift}]
        incr pin_boxes
      }
    }
  }
  if {$pin_boxes != 1} {
    error "south band: $pin_boxes pin shapes of $net_name on the line at $low um, not one"
  }

  # The TopMetal1 straps over the keep-out were cut to the old line, so a
  # via keeps its cuts where the moved line still crosses the strap, with as
  # many rows of the same rule as fit there.
  set fewer 0
  foreach entry $vias {
    lassign $entry via x via_shape via_box strap_low strap_high
    set rows [[$via getViaParams] getNumCutRows]
    set cross_low [expr {max($strap_low, $y_low + $shift)}]
    set cross_high [expr {min($strap_high, $y_high + $shift)}]
    set via [fitting_via $block $via [expr {$cross_high - $cross_low}]]
    if {$via eq "NULL"} {
      error [format "south band: no %s via fits the crossing of %.2f um at x %.2f um" $net_name \
        [expr {($cross_high - $cross_low) / double($dbu)}] [expr {$x / double($dbu)}]]
    }
    set y [expr {($cross_low + $cross_high) / 2 / $grid * $grid}]
    odb::dbSBox_destroy $via_box
    set new_box [odb::dbSBox_create $swire $via $x $y $via_shape]
    if {[$new_box yMin] < $cross_low || [$new_box yMax] > $cross_high} {
      error "south band: the $net_name via at $x $y leaves the crossing"
    }
    if {[[$via getViaParams] getNumCutRows] < $rows} {
      incr fewer
    }
  }
  puts [format "south band: %s line %.2f to %.2f um moved to %.2f to %.2f um, x %.2f to %.2f um, %d vias, %d of them with fewer cut rows" \
    $net_name $low [expr {$y_high / double($dbu)}] $target [expr {$target + $top_strap_width}] \
    [expr {$x_low / double($dbu)}] [expr {$x_high / double($dbu)}] [llength $vias] $fewer]
}

source flow/drb/wide_spacing.tcl
check_wide_spacing $block TopMetal2 $top_strap_wide_width $top_strap_wide_run $top_strap_wide_spacing
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# the flow's own extraction, with the LEF's resistance as sign-off reads it
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set stage final
source flow/common/report_stage.tcl
write_summary final
write_latency final
report_clock_skew > $reports/final_skew.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -digits 3 > $reports/final_hold.rpt
