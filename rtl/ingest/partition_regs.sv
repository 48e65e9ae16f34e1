module partition_regs #(
  parameter int N_SLICES = 16
) (
  input  logic                     clk_core,
  input  logic                     rst_n,
  input  logic                     cfg_write,
  input  logic [4:0]               cfg_addr,
  input  logic [15:0]              cfg_wdata,
  output logic [15:0]              cfg_rdata,
  output logic [19:0]              table_write,
  input  logic [9:0][15:0]         slope,
  input  logic [9:0][15:0]         intercept,
  input  logic [6:0]               free_pages,
  input  logic [2:0]               pages_opened,
  input  logic [N_SLICES-1:0][2:0] need_flags,
  output logic                     memory_room,
  output logic                     below_reserve,
  input  logic                     accept_enable,
  input  logic                     pipeline_idle,
  output logic                     flush_done
);

  // Up to 24 hits are accepted before they reach the counters. A slice's
  // flags step 16 hits apart after the first, so each slice adds at most
  // one page of them, and 24 hits no more than 24 pages.
  localparam int UNCOUNTED_HITS = 24;
  localparam int MARGIN = (N_SLICES < UNCOUNTED_HITS) ? N_SLICES : UNCOUNTED_HITS;

  logic [7:0]  reserve;
  logic [15:0] read_value;
  logic [6:0]  need;
  logic [7:0]  required;

  always_comb begin
    for (int entry = 0; entry < 20; entry++)
      table_write[entry] = cfg_write && (cfg_addr == 5'(entry));
  end

  always_comb begin
    read_value = 16'd0;
    for (int entry = 0; entry < 10; entry++) begin
      if (cfg_addr == 5'(entry))
        read_value = slope[entry];
      if (cfg_addr == 5'(entry + 10))
        read_value = intercept[entry];
    end
    if (cfg_addr == 5'd20)
      read_value = {8'd0, reserve};
  end

  // reserve rule: margin in bits 6:0, pages that the hits in flight can open when bit 7 is set
  always_comb begin
    need = 7'd0;
    for (int s = 0; s < N_SLICES; s++)
      for (int level = 0; level < 3; level++)
        need = need + 7'(need_flags[s][level]);
  end

  // The pages opened in the record not yet applied are open in the fill
  // counts already, so they are held out of the free count. The record's
  // pages came from the free count, so the sum never exceeds it at RESERVE 0.
  assign required = {1'b0, reserve[6:0]} + (reserve[7] ? {1'b0, need} : 8'd0) + 8'(pages_opened);
  assign memory_room = {1'b0, free_pages} >= required;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      reserve <= {1'b1, 7'(MARGIN)};
      cfg_rdata <= 16'd0;
      below_reserve <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      if (cfg_write && cfg_addr == 5'd20)
        reserve <= cfg_wdata[7:0];
      cfg_rdata <= read_value;
      below_reserve <= !memory_room;
      flush_done <= !accept_enable && pipeline_idle;
    end
  end

endmodule
