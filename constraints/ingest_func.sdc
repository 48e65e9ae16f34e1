source /opt/signoff/sdc.tcl

set period 8.333

# clk_core
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the top holds scan_en low in function mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set outside [at_mean_arrival clk_core]

# hit ports
# the top allows 3.75 ns at its own pins. its port buffer and the short wire
# from the die edge to this west edge take up to 0.25 ns more.
set hit_budget 4.0
set hit_inputs [get_ports {hit_valid hit_data}]
set_input_delay {*}$outside -max $hit_budget $hit_inputs
set_input_delay {*}$outside -min 0.0 $hit_inputs
set_output_delay {*}$outside -max $hit_budget [get_ports hit_ready]
set_output_delay {*}$outside -min 0.0 [get_ports hit_ready]

# spine ports
# each of these faces a register in the top's spine. a top register reaches
# these pins over at most about 1 mm of spine wiring, some 1.5 ns at the slow
# corner, and every partition output is registered, so each side keeps half
# the period.
set spine_budget [expr {0.5 * $period}]
set spine_inputs [get_ports {accept_enable count_slice drain_start drain_slice drain_ready release_pages cfg_write cfg_addr cfg_wdata}]
set spine_outputs [get_ports {flush_done below_reserve hit_accept hit_discard_count count_value drain_data drain_valid drain_half drain_last cfg_rdata}]
set_input_delay {*}$outside -max $spine_budget $spine_inputs
set_input_delay {*}$outside -min 0.0 $spine_inputs
set_output_delay {*}$outside -max $spine_budget $spine_outputs
set_output_delay {*}$outside -min 0.0 $spine_outputs

# core reset
# rst_n leaves the top's core reset synchronizer at the centre of the spine,
# at most about 1.7 mm from this pin, and here reaches only the local reset
# registers, which stand with their loads across the partition. The top
# keeps 2.5 ns for that wire and the partition the rest of the period.
set reset_budget 2.5
set_input_delay {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# scan ports
# they only move in shift mode, where they have 10 ns of 40 ns. the layout
# flow frees scan_en and times the chains at this clock, so they keep the
# same share of the period here. scan_en also reaches the SRAM enables,
# which are captured half a cycle after the launching edge.
set scan_budget [expr {0.25 * $period}]
set scan_inputs [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]

# sram read capture
# a read is issued at most every second cycle and its data are captured two
# rising edges after the read is issued (an RTL assertion checks the spacing),
# so the path from the SRAM clock gets two cycles for setup.
set memories [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"]
set_multicycle_path -setup 2 -from $memories
# its hold check goes back to the launching edge, to match the setup multicycle
set_multicycle_path -hold 1 -from $memories
