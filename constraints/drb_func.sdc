# clocks
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_link -period 12.5 [get_ports clk_link]
create_clock -name clk_reg -period 50.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_en is held low in function mode, which releases the reset
# synchronizers and enables the memories
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set link_edge [at_mean_arrival clk_link]
set reg_edge [at_mean_arrival clk_reg]

# hit ports
set hit_inputs [get_ports {hit_valid[*] hit_data[*]}]
set_input_delay {*}$core_edge -max 3.75 $hit_inputs
set_input_delay {*}$core_edge -min 0.0 $hit_inputs
set_output_delay {*}$core_edge -max 3.75 [get_ports {hit_ready[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {hit_ready[*]}]

# link
set link_outputs [get_ports {link_data[*] link_valid link_control}]
set_output_delay {*}$link_edge -max 5.0 $link_outputs
set_output_delay {*}$link_edge -min 0.0 $link_outputs

# register port
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_edge -max 25.0 $reg_inputs
set_input_delay {*}$reg_edge -min 0.0 $reg_inputs
set_output_delay {*}$reg_edge -max 25.0 $reg_outputs
set_output_delay {*}$reg_edge -min 0.0 $reg_outputs

# scan ports
# In function mode the scan ports carry nothing, and they keep a budget only
# so that their paths stay timed: 1.0 ns on clk_core, where the partitions'
# views ask 3.2 ns of setup at their chain inputs and the north partitions lie
# 2.8 mm from the scan pins, and a quarter of the period on the other clocks.
# scan_en serves every chain but is timed against clk_core alone. Its paths
# into the other domains are timed as ordinary paths between clocks.
set scan_budget [dict create clk_core 1.0 clk_link 3.125 clk_reg 12.5]
set_input_delay {*}$core_edge -max [dict get $scan_budget clk_core] [get_ports scan_en]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_en]

# chains 0 to 33 shift on clk_core, 34 on clk_link and 35 on clk_reg
set chain_edges [dict create clk_core $core_edge clk_link $link_edge clk_reg $reg_edge]
for {set chain 0} {$chain < 36} {incr chain} {
  set clock [expr {$chain < 34 ? "clk_core" : ($chain == 34 ? "clk_link" : "clk_reg")}]
  set edge [dict get $chain_edges $clock]
  set budget [dict get $scan_budget $clock]
  set_input_delay {*}$edge -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$edge -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$edge -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$edge -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# clock domain crossings
# The clocks are asynchronous to each other. Each crossing between registers
# passes a two-flop synchronizer, the register handshake or the Gray-coded
# link FIFO, so it is bounded in length and has no hold check.
set core_registers [all_registers -clock clk_core]
set link_registers [all_registers -clock clk_link]
set reg_registers [all_registers -clock clk_reg]

# link FIFO entries and write pointer into the link side
set_max_delay 8.0 -ignore_clock_latency -from $core_registers -to $link_registers
# link FIFO entries and write pointer have no common edge with clk_link
set_false_path -hold -from $core_registers -to $link_registers
# link FIFO read pointer and frame toggle into the core side
set_max_delay 8.0 -ignore_clock_latency -from $link_registers -to $core_registers
# link FIFO read pointer and frame toggle have no common edge with clk_core
set_false_path -hold -from $link_registers -to $core_registers
# register response toggle and read data into the register port
set_max_delay 8.0 -ignore_clock_latency -from $core_registers -to $reg_registers
# register response toggle and read data have no common edge with clk_reg
set_false_path -hold -from $core_registers -to $reg_registers
# register request toggle and request fields into the core side
set_max_delay 8.0 -ignore_clock_latency -from $reg_registers -to $core_registers
# register request toggle and request fields have no common edge with clk_core
set_false_path -hold -from $reg_registers -to $core_registers

# asynchronous inputs
# spill is synchronized to clk_core and the resets assert asynchronously, so
# each is bounded like a crossing and has no hold check. The input delays
# name the domain that each one enters first.
set_input_delay {*}$core_edge 0.0 [get_ports {spill rst_core_n}]
set_input_delay {*}$link_edge 0.0 [get_ports rst_link_n]
set_input_delay {*}$reg_edge 0.0 [get_ports rst_reg_n]

# spill into its synchronizer
set_max_delay 8.0 -ignore_clock_latency -from [get_ports spill]
# spill has no clock to hold against
set_false_path -hold -from [get_ports spill]
# resets into the reset synchronizers
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_link_n rst_reg_n}]
# resets have no clock to hold against
set_false_path -hold -from [get_ports {rst_core_n rst_link_n rst_reg_n}]
