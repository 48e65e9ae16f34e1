source flow/eco/settings.tcl
source flow/eco/load.tcl
source flow/eco/$::env(DESIGN).tcl
source flow/eco/edits.tcl
set stage eco_1_swap

set found [count_cells $block $banned_cells]
set report [open $reports/${stage}_banned.rpt w]
dict for {master count} $found {
  puts $report [format "%-24s %6d" $master $count]
}
close $report
puts "banned cells found: $found"

eco_route_layers
remove_fillers
global_route -start_incremental
set snapshot [take_snapshot $block]

# like for like
set db [ord::get_db]
dict for {banned replacement} $replacements {
  set master [$db findMaster $replacement]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $banned} {
      $inst swapMaster $master
    }
  }
}

# each sg13g2_a221oi_1 becomes an and-or-invert of its four inputs and a
# nor with C1. the nor keeps the output net and stands beside the first cell.
set sum_master [$db findMaster $split_sum]
set nor_master [$db findMaster $split_nor]
set sum_width [$sum_master getWidth]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_a221oi_1"} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set region [$inst getRegion]
  odb::dbInst_destroy $inst

  set sum [odb::dbInst_create $block $sum_master ${name}_sum]
  set nor [odb::dbInst_create $block $nor_master ${name}_nor]
  set middle [odb::dbNet_create $block ${name}_sum_n]
  $sum setOrient $orient
  $nor setOrient $orient
  $sum setLocation $x $y
  $nor setLocation [expr {$x + $sum_width}] $y
  foreach cell [list $sum $nor] {
    $cell setPlacementStatus PLACED
    if {$region ne "NULL"} {
      $region addInst $cell
    }
  }
  foreach pin {A1 A2 B1 B2} {
    [$sum findITerm $pin] connect [dict get $nets $pin]
  }
  [$sum findITerm Y] connect $middle
  [$nor findITerm A] connect [dict get $nets C1]
  [$nor findITerm B_N] connect $middle
  [$nor findITerm Y] connect [dict get $nets Y]
  foreach supply {VDD VSS} {
    if {[dict exists $nets $supply] && [dict get $nets $supply] ne "NULL"} {
      [$sum findITerm $supply] connect [dict get $nets $supply]
      [$nor findITerm $supply] connect [dict get $nets $supply]
    }
  }
}

legalize_changed $block $snapshot
report_changes $block $snapshot $reports/${stage}_changes.rpt
set unrouted [unroute_changed $block $snapshot]
puts "swap: [exec cat $reports/${stage}_changes.rpt]"
puts "swap: $unrouted nets to reroute"

global_route -end_incremental
eco_detailed_route $reports/${stage}_drc.rpt
set antenna_count [check_antennas -report_file $reports/${stage}_antennas.rpt]
puts "antenna violations after the swap: $antenna_count"

set left [count_cells $block $banned_cells]
if {[dict size $left]} {
  error "banned cells left after the swap: $left"
}

write_db $build/$stage.odb
write_def $build/$stage.def
