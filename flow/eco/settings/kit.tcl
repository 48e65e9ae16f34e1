# cells removed by the kit update and what takes their place
set banned_cells {sg13g2_inv_1 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_a221oi_1}
set replacements {
  sg13g2_inv_1 sg13g2_inv_2
  sg13g2_buf_1 sg13g2_buf_2
  sg13g2_dlygate4sd1_1 sg13g2_buf_2
  sg13g2_dlygate4sd2_1 sg13g2_buf_2
  sg13g2_dlygate4sd3_1 sg13g2_buf_2
}

# sg13g2_a221oi_1 has no other size, so it is split in two. sg13g2_nor2b_1
# computes !A & B_N, so C1 goes to A and !(A1 A2 + B1 B2) from
# sg13g2_a22oi_1 to B_N. where a pair is later, sg13g2_a21oi_1 takes it with
# the other pair and C1 summed by sg13g2_a21o_1 on B1.
set split_by_c1 {sg13g2_a22oi_1 sg13g2_nor2b_1}
set split_by_pair {sg13g2_a21o_1 sg13g2_a21oi_1}
