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
