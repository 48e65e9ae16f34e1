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

# port buffers into the partitions
# The partition's view asks more setup at its hit pins the slower their
# slope, and the hit budget leaves the top no more than the port buffer and
# its wire. A late path that runs from an input port through one buffer to a
# partition pin gives that buffer the largest drive of its family, where the
# routed repair left it smaller.
proc eco_port_buffers {block paths} {
  global partition_cell
  set db [ord::get_db]
  set resized {}
  foreach path $paths {
    set points [get_property $path points]
    if {[llength $points] != 4} {
      continue
    }
    lassign [lmap point $points {get_property $point pin}] port input output load
    if {![llength [get_ports -quiet [get_full_name $port]]]} {
      continue
    }
    set cell [get_cells -of_objects $output]
    if {[get_full_name [get_cells -of_objects $input]] ne [get_full_name $cell]} {
      continue
    }
    if {[get_property [get_cells -of_objects $load] ref_name] ne $partition_cell} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] || [$inst getName] in $resized} {
      continue
    }
    set largest [larger_cell $master 99]
    if {$largest eq ""} {
      continue
    }
    puts "repair: [$inst getName] $master -> $largest, from [get_full_name $port] to [get_full_name $load]"
    $inst swapMaster [$db findMaster $largest]
    lappend resized [$inst getName]
  }
  return [llength $resized]
}
