source flow/eco/settings/kit.tcl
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

# the frozen layout at the new capacitance, with the cells that it still holds
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set stage eco_0_frozen
source flow/common/report_stage.tcl
set stage eco_1_swap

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

# each sg13g2_a221oi_1 becomes two cells. one input pair or C1 reaches the
# output through one stage and the rest through two, so the split puts the
# input with the least setup slack on the short way.
set splits {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_a221oi_1"} {
    continue
  }
  set worst_pin ""
  set worst_slack 1e30
  foreach pin {A1 A2 B1 B2 C1} {
    set slack [get_property [get_pins [$inst getName]/$pin] slack_max]
    if {$slack < $worst_slack} {
      set worst_slack $slack
      set worst_pin $pin
    }
  }
  lappend splits [list $inst $worst_pin]
}

set db [ord::get_db]
set split_counts {}
foreach item $splits {
  lassign $item inst late_pin
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set region [$inst getRegion]
  odb::dbInst_destroy $inst

  # C1 late: !(A1 A2 + B1 B2) into B_N of a nor with C1 on A
  # a pair late: that pair into an and-or-invert whose third input is the
  # other pair and C1, summed by an and-or
  if {$late_pin eq "C1"} {
    set form $split_by_c1
    set short {A C1}
    set long {A1 A1 A2 A2 B1 B1 B2 B2}
    set inner_output Y
    set outer_input B_N
  } else {
    set form $split_by_pair
    if {$late_pin in {A1 A2}} {
      set short {A1 A1 A2 A2}
      set long {A1 B1 A2 B2 B1 C1}
    } else {
      set short {A1 B1 A2 B2}
      set long {A1 A1 A2 A2 B1 C1}
    }
    set inner_output X
    set outer_input B1
  }
  lassign $form inner_cell outer_cell
  dict incr split_counts "$inner_cell + $outer_cell"
  set inner [odb::dbInst_create $block [$db findMaster $inner_cell] ${name}_inner]
  set outer [odb::dbInst_create $block [$db findMaster $outer_cell] ${name}_outer]
  set partial [odb::dbNet_create $block ${name}_partial]
  foreach {cell offset} [list $inner 0 $outer [[$db findMaster $inner_cell] getWidth]] {
    $cell setOrient $orient
    $cell setLocation [expr {$x + $offset}] $y
    $cell setPlacementStatus PLACED
    if {$region ne "NULL"} {
      $region addInst $cell
    }
  }
  foreach {cell_pin pin} $long {
    [$inner findITerm $cell_pin] connect [dict get $nets $pin]
  }
  foreach {cell_pin pin} $short {
    [$outer findITerm $cell_pin] connect [dict get $nets $pin]
  }
  [$inner findITerm $inner_output] connect $partial
  [$outer findITerm $outer_input] connect $partial
  [$outer findITerm Y] connect [dict get $nets Y]
}
global_connect
dict for {form count} $split_counts {
  puts "swap: $count sg13g2_a221oi_1 split into $form"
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
