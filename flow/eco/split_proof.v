module split_gold (input A1, A2, B1, B2, C1, output Y);
  sg13g2_a221oi_1 cell (.A1(A1), .A2(A2), .B1(B1), .B2(B2), .C1(C1), .Y(Y));
endmodule

module split_by_c1 (input A1, A2, B1, B2, C1, output Y);
  wire partial;
  sg13g2_a22oi_1 inner (.A1(A1), .A2(A2), .B1(B1), .B2(B2), .Y(partial));
  sg13g2_nor2b_1 outer (.A(C1), .B_N(partial), .Y(Y));
endmodule

module split_by_a (input A1, A2, B1, B2, C1, output Y);
  wire partial;
  sg13g2_a21o_1 inner (.A1(B1), .A2(B2), .B1(C1), .X(partial));
  sg13g2_a21oi_1 outer (.A1(A1), .A2(A2), .B1(partial), .Y(Y));
endmodule

module split_by_b (input A1, A2, B1, B2, C1, output Y);
  wire partial;
  sg13g2_a21o_1 inner (.A1(A1), .A2(A2), .B1(C1), .X(partial));
  sg13g2_a21oi_1 outer (.A1(B1), .A2(B2), .B1(partial), .Y(Y));
endmodule
