// Bound to drb rather than to reg_block, because it needs the top's reset
// inputs as well as the block's. The counts go to the bench, which reports
// them without a path into the design.
module reg_block_monitor (
  input logic        clk_core,
  input logic        rst_core_n,
  input logic        rst_reg_n,
  input logic        request,
  input logic        request_write,
  input logic [9:0]  request_address,
  input logic [15:0] request_data
);

  realtime last_edge = -1.0;

  initial drb_tb.reg_block_monitors++;

  always @(posedge clk_core)
    last_edge = $realtime;

  // A change between clk_core edges means a clear that in silicon reaches
  // these flops at different times, while the block may be sampling them.
  // A core reset clears the block together with them, so it is left out.
  // The first change and every dropped request are errors and the rest are
  // only counted, so that the run goes on.
  logic [27:0] inputs;
  logic [27:0] inputs_before = '0;

  assign inputs = {request, request_write, request_address, request_data};

  always @(inputs) begin
    if (rst_core_n === 1'b1 && $realtime != last_edge) begin
      drb_tb.reg_block_changes++;
      if (drb_tb.reg_block_changes == 1 || inputs_before[27] === 1'b1 && request !== 1'b1)
        drb_tb.error($sformatf("register block inputs changed between clk_core edges, request %b write %b address %03h data %04h, before %b %b %03h %04h",
                               request, request_write, request_address, request_data,
                               inputs_before[27], inputs_before[26], inputs_before[25:16], inputs_before[15:0]));
    end
    inputs_before = inputs;
  end

  always @(negedge rst_reg_n)
    if (request === 1'b1 && rst_core_n === 1'b1)
      drb_tb.reg_block_cuts++;

endmodule

bind drb reg_block_monitor u_reg_block_monitor (
  .clk_core       (u_reg_block.clk_core),
  .rst_core_n     (rst_core_n),
  .rst_reg_n      (rst_reg_n),
  .request        (u_reg_block.request),
  .request_write  (u_reg_block.request_write),
  .request_address(u_reg_block.request_address),
  .request_data   (u_reg_block.request_data)
);
