source flow/drb/settings.tcl
set stage_input 9_repair
set ::clock_tree_built 1
source flow/common/load.tcl
source flow/common/lef_resistance.tcl
source flow/drb/scan_timing.tcl
source flow/drb/summary.tcl
set_propagated_clock [all_clocks]
set reports $build/reports

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

remove_fillers
global_route -start_incremental

# register synchronizer without its clear
# The layout was synthesized with u_reg_up_sync cleared by the core reset's
# synchronizer on clk_reg. The RTL now ties that clear off, so each of the two
# flops takes a tie cell on RESET_B, named as synthesis names it, and leaves
# the reset net. Nothing else changes.
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set changed_nets {}
set new_cells {}
foreach flop_stage {first_stage second_stage} {
  set old_name "u_reg_up_sync/${flop_stage}\$_DFF_PP0_"
  set new_name "u_reg_up_sync/${flop_stage}\$_DFF_P_"
  set flop [$block findInst $old_name]
  if {$flop eq "NULL"} {
    error "register $old_name not found"
  }
  set reset_pin [$flop findITerm RESET_B]
  set reset_net [$reset_pin getNet]
  if {$reset_net eq "NULL"} {
    error "$old_name has no reset net"
  }
  lappend changed_nets $reset_net
  $reset_pin disconnect
  $flop rename $new_name

  set tie [odb::dbInst_create $block $tie_master "${new_name}_tie"]
  set tie_net [odb::dbNet_create $block "u_reg_up_sync/${flop_stage}_reset_tie"]
  $tie_net setSigType SIGNAL
  [$tie findITerm L_HI] connect $tie_net
  $reset_pin connect $tie_net
  $tie setLocation {*}[$flop getLocation]
  $tie setPlacementStatus PLACED
  lappend changed_nets $tie_net
  lappend new_cells $tie
  puts "$old_name: renamed $new_name, RESET_B moved from [$reset_net getName] to a tie cell"
}

# legalize the tie cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the reset net keeps its other loads and is routed again without the two pins
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/10_eco_drc.rpt -droute_end_iter 64 -verbose 1
drt::check_drc -output_file $reports/10_eco_check.rpt
puts "router check markers: [regexp -all {violation type:} [read [open $reports/10_eco_check.rpt]]]"
set antenna_nets [check_antennas -report_file $reports/10_eco_antenna.rpt]
puts "antenna nets after the change: $antenna_nets"

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build/10_eco.odb
