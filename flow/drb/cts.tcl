source flow/drb/settings.tcl
set stage_input 4_place
source flow/common/load.tcl
source flow/drb/scan_timing.tcl
source flow/drb/summary.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $closing_dont_use
estimate_parasitics -placement

# scan_en tree
# Placement buffered scan_en for a single clk_core cycle, in chains of large
# buffers down the whole spine. The chains go, and the tree is built again
# below under the shift-mode budget.
set scan_buffers {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    lappend scan_buffers [$inst getName]
    lappend nets [[$inst findITerm X] getNet]
  }
}
if {[llength $scan_buffers]} {
  remove_buffers {*}[get_cells $scan_buffers]
}
puts "scan_en: [llength $scan_buffers] buffers removed"

# port buffers
# Setup repair at placement split some input nets, so that a port reached
# logic directly. Each such port gets one buffer again, kept from repair.
set port_buffers {}
set skipped [list scan_en]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend skipped [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $skipped} {
    continue
  }
  set loads [$net getITerms]
  # an input that nothing reads gets no buffer, which would drive nothing
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  lappend port_buffers [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
    -buffer_name port_$name -net_name port_$name]
}
if {[llength $port_buffers]} {
  set_dont_touch $port_buffers
}
puts "port buffers added: [llength $port_buffers]"

# clock trees
# The partitions' clock pins are sinks whose insertion delay comes from
# their timing views, so the tree reaches them early by that much.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size
set_propagated_clock [all_clocks]

# port budgets follow the tree from here on
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
source flow/drb/scan_timing.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set stage 5_1_tree
source flow/common/report_stage.tcl
write_summary 5_1_tree
write_latency 5_1_tree
report_clock_skew > $reports/5_1_tree_skew.rpt

# repair at both corners
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set stage 5_cts
source flow/common/report_stage.tcl
write_summary 5_cts
write_latency 5_cts
report_clock_skew > $reports/5_cts_skew.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -digits 3 > $reports/5_cts_hold.rpt

write_db $build/5_cts.odb
write_def $build/5_cts.def
