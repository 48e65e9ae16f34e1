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

# output paths
# Sign-off times the top's output ports from the mean clock arrival at the
# top's own registers, but flat timing across both levels counts from the
# mean over the partitions' registers as well, which the top's tree brings
# up to 0.4 ns earlier. A path to an output port within that much of setup
# takes the slope rule of the late paths: a cell of the top whose output
# slope on sign-off's wires is over eco_upsize_slew takes the next drive of
# its family, or the one after above twice that slope.
set eco_output_margin 0.4

proc eco_output_slopes {block} {
  global eco_output_margin eco_upsize_slew
  set db [ord::get_db]
  set paths [find_timing_paths -path_delay max -corner slow -to [all_outputs] -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $eco_output_margin]
  set resized 0
  dict for {pin stage} [late_stages $paths] {
    set slew [dict get $stage slew]
    if {$slew <= $eco_upsize_slew} {
      continue
    }
    set steps [expr {$slew > 2 * $eco_upsize_slew ? 2 : 1}]
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set larger [larger_cell [[$inst getMaster] getName] $steps]
    if {$larger eq ""} {
      continue
    }
    puts "repair: [$inst getName] [[$inst getMaster] getName] -> $larger, slew [format %.3f $slew], on an output path"
    $inst swapMaster [$db findMaster $larger]
    incr resized
  }
  return $resized
}

proc eco_port_edits {block paths} {
  expr {[eco_port_buffers $block $paths] + [eco_output_slopes $block]}
}
