set stage_input 3_pdn
source flow/common/load.tcl
source flow/ingest/settings/place.tcl

set_routing_layers -signal Metal2-Metal5

# one tie cell near each load
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  set cell [lindex [get_lib_cells */[file dirname $tie]] 0]
  set library [get_name [get_property $cell library]]
  repair_tie_fanout -separation 5 $library/$tie
}

# bank logic into the channel that it faces, ties of the banks' unused
# pins with it
foreach region [$block getRegions] {
  if {![regexp {^channel_([0-9])([0-9])$} [$region getName] -> upper lower]} {
    continue
  }
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp {^g_bank\\?\[([0-9]+)\\?\]\.} [$inst getName] -> bank] && $bank in [list $lower $upper]} {
      $region addInst $inst
      incr members
    }
  }
  if {!$members} {
    error "no logic of banks $upper and $lower found for [$region getName]"
  }
  puts "fences: $members cells of banks $upper and $lower in [$region getName]"
}
source flow/common/fences.tcl
adopt_into_fences $block

# global placement
global_placement -timing_driven -density $place_density -random_seed $place_seed

# the central band stays free of logic in global placement alone, so that
# repair can still place repeaters on the east pins' wires across it
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# scan chains by location
set scan_chains [list [list clk_core $scan_chain_count 0]]
set scan_in_port scan_in
set scan_out_port scan_out
set scan_no_end_pattern *first_stage*
source flow/common/scan_stitch.tcl

set stage 4_1_global
source flow/common/report_stage.tcl
write_db $build/4_1_global.odb
write_def $build/4_1_global.def

# repair and legalize
# buffers from repair_design can land in the halos and move far when they
# are legalized, so legalize before timing repair sees their wires
estimate_parasitics -placement
repair_design
adopt_into_fences $block
detailed_placement
repair_timing -setup
adopt_into_fences $block
detailed_placement
check_placement -verbose

set stage 4_place
source flow/common/report_stage.tcl

# static drop at the default activity, fed along the TopMetal1 pins as the
# top will feed them
with_output_to_variable drop {
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS
  }
}
set report [open $build/reports/4_place_drop.rpt w]
puts $report $drop
close $report

write_db $build/4_place.odb
write_def $build/4_place.def
write_verilog $build/4_place.v
