# outline
set target_utilization 0.52
# tie cells and the timing-driven placer's buffers add this share of cell
# area before utilization is measured after global placement
set placement_growth 1.10
set height_over_width 1.5
set core_margin_x 4.8
set core_margin_y 7.56

# sram column
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_bank_pattern {bank[^0-9]*([0-9]+)}
set pin_channel 240.0
set central_band 185.0
set sram_halo 10.0

# pins
set pin_layer Metal3
set east_pin_pitch 0.84

# placement
set place_density 0.60
set scan_chain_count 8

# clock tree
# the kit's Liberty limits every net to a fanout of 8, clock nets included
set cts_cluster_size 8
set cts_max_skew 0.15
set hold_margin 0.1
# global routes and extraction took about 0.6 ns from the tree's slack
set setup_margin 0.4
# the SRAM column leaves wires of 800 um and more, which want repeaters
set max_wire_length 400
# delay cells leave the next kit update, so hold is mended with buffers
set hold_dont_use {sg13g2_dlygate4sd*}

# global route
# Metal2 keeps the most in reserve for pin access. Metal3 and Metal5 carry
# every wire into the pin channels and the central band, so they keep little.
set groute_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.1 Metal5 0.1}
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# detailed route and fill
# plain fill only: the kit's decap cells break M1.b beside some cells
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# eco on sign-off's parasitics
set eco_setup_margin 0.1
set eco_hold_margin 0.05
set eco_slew_margin 5
# a net between the pockets north and south of the sram column gets two
# repeaters where its far end reads slower than this at sign-off
set eco_pocket_slew 2.0
set eco_repeater sg13g2_buf_8
# the next kit update drops the smallest buffer and inverter
set eco_dont_use {sg13g2_buf_1 sg13g2_inv_1}
