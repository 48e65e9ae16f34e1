# outline
set height_over_width 1.5
set spine_width 250.0
set channel_width 20.0
set north_margin 40.0
set edge_margin_least 20.0
set core_margin_x 4.8
set core_margin_y 7.56
set die_grid 0.96

# partitions: instance, column, row, orientation
set partition_cell ingest
set partition_places {
  u_ingest0 west north R0
  u_ingest1 west south R0
  u_ingest2 east north MY
  u_ingest3 east south MY
}
set partition_halo 2.0

# keep-out for the process monitor and temperature sensor
set keepout_share 0.1
set keepout_clearance 10.0
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# pins
set side_pin_layer Metal3
set end_pin_layer Metal4
set bus_pin_pitch 0.96
set control_pin_pitch 4.8
set control_ports {clk_link rst_link_n clk_core rst_core_n spill rst_reg_n clk_reg}

# power
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set top_strap_width 10.0
set top_strap_pitch 100.0
# kit's recommended least space beside a TopMetal2 line wider than 5.0 um
# over a parallel run of more than 50.0 um
set top_strap_wide_width 5.0
set top_strap_wide_run 50.0
set top_strap_wide_spacing 5.0

# placement
set signal_layers Metal2-TopMetal1
set density_margin 0.005

# spine groups by instance name, from north to south within each column.
# The register port's reset synchronizers sit with it at the north end.
set spine_groups {
  north   {u_reg_port/* u_framer/* u_link_fifo/read_* u_link_fifo/u_write_gray_sync/* u_link_fifo/g_entry* u_link_reset/* u_reg_reset/* u_reg_core_reset/* u_reg_up_sync/*}
  centre  {u_drain_arbiter/* u_reg_block/* u_link_fifo/* u_*_reset/*}
  ingest0 {u_hit_counters0/* u_drain_pipeline0/*}
  ingest1 {u_hit_counters1/* u_drain_pipeline1/*}
  ingest2 {u_hit_counters2/* u_drain_pipeline2/*}
  ingest3 {u_hit_counters3/* u_drain_pipeline3/*}
}

# scan
# Chains 32 to 35 are the top's own, one clock each. A chain may not end on
# the first stage of a synchronizer.
set scan_chain_count 36
set top_chains {32 clk_core 33 clk_core 34 clk_link 35 clk_reg}
set chain_end_exclude {*first_stage*}

# clock tree
# the kit's Liberty limits every net to a fanout of 8, clock nets included
set cts_cluster_size 8
set hold_margin 0.05
set hold_buffer_percent 50
# sign-off's extraction reads long spine wires slower than the estimates
set slew_margin 30
set cap_margin 20
# sign-off read 0.76 ns on a 2 mm spine net where the flow read 0.21, so
# long nets are repeated as in the partition
set max_wire_length 400
set setup_margin 0.1
set port_buffer_cell sg13g2_buf_4
# cells that leave the kit at its next update stay out of every repair
set closing_dont_use {sg13g2_dlygate4sd* sg13g2_buf_1 sg13g2_inv_1}

# routing
set clock_layers Metal4-TopMetal1
# The spine carries the top's traffic north and south on the vertical
# layers, so Metal2 keeps more of its tracks than on a block.
set layer_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
