module sram_512x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic        read_enable,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] bit_mask,
  output logic [63:0] read_data
);

  logic memory_clk;
  logic memory_enable;

  // the macro samples on the falling edge of clk, half a cycle after the
  // rising-edge pin registers, which gives hold margin without delay cells
  sg13g2_inv_4 u_clock_inverter (
    .A (clk),
    .Y (memory_clk)
  );

  assign memory_enable = (write_enable || read_enable) && !scan_en;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_memory (
    .A_CLK       (memory_clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
