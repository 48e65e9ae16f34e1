// Bound to the SRAM macro rather than its wrapper, because the macro keeps
// its pin names in every netlist while the wrapper is renamed or flattened.
// The pins carry the wrapper's write port unchanged.
module sram_write_monitor (
  input logic        A_CLK,
  input logic        A_MEN,
  input logic        A_WEN,
  input logic [8:0]  A_ADDR,
  input logic [63:0] A_DIN,
  input logic [63:0] A_BM
);
  import drb_model_pkg::*;

  int partition;
  int bank;

  initial begin
    partition = sram_place(string'($sformatf("%m")), "u_ingest");
    bank = sram_place(string'($sformatf("%m")), "g_bank[");
    sram_monitors++;
  end

  always @(posedge A_CLK)
    if (A_MEN === 1'b1 && A_WEN === 1'b1)
      sram_writes.push_back('{partition, bank, A_ADDR, A_DIN, A_BM, $realtime});

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_write_monitor u_write_monitor (
  .A_CLK (A_CLK),
  .A_MEN (A_MEN),
  .A_WEN (A_WEN),
  .A_ADDR(A_ADDR),
  .A_DIN (A_DIN),
  .A_BM  (A_BM)
);
