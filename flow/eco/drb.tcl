source flow/drb/settings.tcl
source flow/drb/scan_timing.tcl

proc eco_route_layers {} {
  global signal_layers clock_layers layer_adjustments
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

proc eco_detailed_route {report} {
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
}

# the top has no fences
proc eco_adopt {block} {
  return 0
}

# nor pockets round an SRAM column
proc eco_pocket_repeaters {block stages} {
  return 0
}
