module drain_pipeline (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic [63:0] drain_data,
  input  logic        drain_valid,
  input  logic        drain_half,
  input  logic        drain_last,
  output logic        drain_ready,
  output logic [63:0] word_data,
  output logic        word_valid,
  output logic        word_half,
  output logic        word_last,
  input  logic        word_take
);

  logic load;

  // ready depends on this stage alone, so no path runs back from the arbiter to the partition
  assign drain_ready = ~word_valid;
  assign load = drain_valid & ~word_valid;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (load) begin
      word_valid <= 1'b1;
    end else if (word_take) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      word_data <= '0;
      word_half <= 1'b0;
      word_last <= 1'b0;
    end else if (load) begin
      word_data <= drain_data;
      word_half <= drain_half;
      word_last <= drain_last;
    end
  end

endmodule
