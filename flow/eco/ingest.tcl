source flow/ingest/settings/groute.tcl
source flow/common/fences.tcl

# as in the frozen routed repair, scan_en keeps its hold checks and loses
# setup, which sign-off times in shift mode
set_false_path -setup -from [get_ports scan_en]

proc eco_route_layers {} {
  global groute_adjustments
  set_routing_layers -signal Metal2-Metal5
  foreach {layer adjustment} $groute_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

proc eco_detailed_route {report} {
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $report -verbose 1
}

proc eco_adopt {block} {
  adopt_into_fences $block
}

# no vertical track crosses the SRAMs, so a net between the pockets north and
# south of the column runs round its west side for some 3.5 mm. where a late
# path's far end on such a net is slow, a repeater at each west corner of the
# column cuts it in three, as in the frozen routed repair.
source flow/ingest/settings/floorplan.tcl

proc pocket_of {iterm west bottom top} {
  lassign [[$iterm getInst] getLocation] x y
  if {$x < $west} {
    return ""
  }
  if {$y > $top} {
    return north
  }
  if {$y < $bottom} {
    return south
  }
  return ""
}

proc eco_pocket_repeaters {block stages} {
  global eco_pocket_slew eco_repeater sram_halo
  set dbu [$block getDbUnitsPerMicron]
  set west 1e12
  set bottom 1e12
  set top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set west [expr {min($west, [$box xMin])}]
      set bottom [expr {min($bottom, [$box yMin])}]
      set top [expr {max($top, [$box yMax])}]
    }
  }
  set corner_x [expr {$west / double($dbu) - 2 * $sram_halo}]

  set count 0
  dict for {pin stage} $stages {
    if {[dict get $stage load_slew] <= $eco_pocket_slew} {
      continue
    }
    set sta_pin [get_pins $pin]
    set driver [[sta::sta_to_db_inst [get_cells -of_objects $sta_pin]] findITerm [get_property $sta_pin lib_pin_name]]
    set side [pocket_of $driver $west $bottom $top]
    if {$side eq ""} {
      continue
    }
    set far {}
    foreach iterm [[$driver getNet] getITerms] {
      set other [pocket_of $iterm $west $bottom $top]
      if {$other eq "" || $other eq $side || ![$iterm isInputSignal]} {
        continue
      }
      set load_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[get_property $load_pin slew_max] > $eco_pocket_slew} {
        lappend far $load_pin
      }
    }
    if {![llength $far]} {
      continue
    }
    set load_y [expr {[lindex [[sta::sta_to_db_inst [get_cells -of_objects [lindex $far 0]]] getLocation] 1] / double($dbu)}]
    set driver_y [expr {[lindex [[$driver getInst] getLocation] 1] / double($dbu)}]
    set far_repeater [insert_buffer -buffer_cell $eco_repeater -load_pins $far \
      -location [list $corner_x $load_y] -buffer_name eco_pocket_repeater -net_name eco_pocket_net]
    set near_repeater [insert_buffer -buffer_cell $eco_repeater -load_pins [get_pins [get_name $far_repeater]/A] \
      -location [list $corner_x $driver_y] -buffer_name eco_pocket_repeater -net_name eco_pocket_net]
    puts "repair: [get_full_name [lindex $far 0]] behind [get_name $near_repeater] and [get_name $far_repeater]"
    incr count
  }
  return $count
}
