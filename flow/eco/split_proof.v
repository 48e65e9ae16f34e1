module split_gold (input A1, A2, B1, B2, C1, output Y);
  sg13g2_a221oi_1 cell (.A1(A1), .A2(A2), .B1(B1), .B2(B2), .C1(C1), .Y(Y));
endmodule

module split_gate (input A1, A2, B1, B2, C1, output Y);
  wire sum_n;
  sg13g2_a22oi_1 sum_cell (.A1(A1), .A2(A2), .B1(B1), .B2(B2), .Y(sum_n));
  sg13g2_nor2b_1 nor_cell (.A(C1), .B_N(sum_n), .Y(Y));
endmodule
