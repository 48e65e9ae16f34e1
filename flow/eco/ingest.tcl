source flow/ingest/settings/floorplan.tcl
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
