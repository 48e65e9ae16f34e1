# with every layer's resistance read from the technology LEF, the routed
# repair's extraction on these rules reads the drain reader's pocket nets as
# sign-off does and the crossbar up to 0.11 ns later, so the margin covers
# the new nets' first estimates only
set eco_routed_setup_margin 0.1
set eco_hold_margin 0.05
set eco_slew_margin 5
set eco_cap_margin 5

# setup on sign-off's wires. the frozen routed repair put repeaters on pocket
# nets over 2.0 ns, at the old capacitance.
set eco_setup_margin 0.1
set eco_upsize_slew 0.6
set eco_shared_ends 10
set eco_shared_delay 0.18
set eco_pocket_slew 1.5
set eco_repeater sg13g2_buf_8
