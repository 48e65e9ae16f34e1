set repair_setup_margin 0.1
set repair_hold_margin 0.05
set repair_slew_margin 5
# a net between the pockets north and south of the sram column gets two
# repeaters where its far end reads slower than this at sign-off
set repair_pocket_slew 2.0
set repair_repeater sg13g2_buf_8
# the next kit update drops the smallest buffer and inverter
set repair_dont_use {sg13g2_buf_1 sg13g2_inv_1}
