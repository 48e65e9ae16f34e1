source flow/eco/settings/kit.tcl
source flow/eco/settings/repair.tcl
source flow/eco/load.tcl
source flow/eco/$::env(DESIGN).tcl
source flow/eco/edits.tcl

# sign-off's extraction of the repaired layout, one file a corner
set parasitics $::env(ECO_PARASITICS)
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef

set stage eco_3_signoff_wires
source flow/common/report_stage.tcl

eco_route_layers
set_dont_use $banned_cells
global_route -start_incremental
set snapshot [take_snapshot $block]

set ties [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*"]
set_dont_touch $ties
set_dont_touch [get_nets -of_objects [get_pins -of_objects $ties -filter "direction == output"]]

# setup on sign-off's own wires, decided from one reading before any edit.
# the routed repair's extraction still misses late slopes here, so a late
# driver with a slow output and a slow cell that many late ends share take a
# larger size, and a slow net round the SRAM column gets repeaters.
set late_paths [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 \
  -slack_max $eco_setup_margin]
set stages [late_stages $late_paths]
set db [ord::get_db]
set resized 0
dict for {pin stage} $stages {
  set slew [dict get $stage slew]
  if {$slew > 2 * $eco_upsize_slew} {
    set steps 2
  } elseif {$slew > $eco_upsize_slew} {
    set steps 1
  } elseif {[dict get $stage ends] >= $eco_shared_ends && [dict get $stage delay] > $eco_shared_delay} {
    set steps 1
  } else {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
  set larger [larger_cell [[$inst getMaster] getName] $steps]
  if {$larger eq ""} {
    continue
  }
  puts "repair: [$inst getName] [[$inst getMaster] getName] -> $larger, slew [format %.3f $slew], [dict get $stage ends] late ends"
  $inst swapMaster [$db findMaster $larger]
  incr resized
}
set repeated [eco_pocket_repeaters $block $stages]
# a level may size cells on the paths of its ports
set port_cells 0
if {[llength [info procs eco_port_edits]]} {
  set port_cells [eco_port_edits $block $late_paths]
}
puts "repair: [llength $late_paths] ends within $eco_setup_margin ns, $resized cells sized up, $repeated nets repeated, $port_cells cells sized up on port paths"

# limits and hold on sign-off's own wires. the resizer's setup repair here
# lost up to 0.12 ns at sign-off, because it prices every net that it
# touches as a rough estimate, so setup takes only the edits above.
source $::env(ECO_KEEP_LOGIC)
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -hold -hold_margin $eco_hold_margin

set stage eco_3_signoff_repair
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $reports/${stage}_setup.rpt

eco_adopt $block
legalize_changed $block $snapshot
report_changes $block $snapshot $reports/${stage}_changes.rpt
set unrouted [unroute_changed $block $snapshot]
puts "repair: [exec cat $reports/${stage}_changes.rpt]"
puts "repair: $unrouted nets to reroute"

global_route -end_incremental
eco_detailed_route $reports/${stage}_drc.rpt
set antenna_count [check_antennas -report_file $reports/${stage}_antennas.rpt]
puts "antenna violations after the repair: $antenna_count"

write_db $build/$stage.odb
write_def $build/$stage.def
