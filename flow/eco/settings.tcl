# cells removed by the kit update and what takes their place
set banned_cells {sg13g2_inv_1 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_a221oi_1}
set replacements {
  sg13g2_inv_1 sg13g2_inv_2
  sg13g2_buf_1 sg13g2_buf_2
  sg13g2_dlygate4sd1_1 sg13g2_buf_2
  sg13g2_dlygate4sd2_1 sg13g2_buf_2
  sg13g2_dlygate4sd3_1 sg13g2_buf_2
}

# sg13g2_a221oi_1 has no other size. sg13g2_nor2b_1 computes !A & B_N, so
# C1 goes to A and the sum of products from sg13g2_a22oi_1 to B_N.
set split_sum sg13g2_a22oi_1
set split_nor sg13g2_nor2b_1

# repair
set eco_setup_margin 0.1
set eco_hold_margin 0.05
set eco_slew_margin 5
set eco_cap_margin 5
set eco_area_per_period 10

# plain fill only, as in the frozen flow
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
