module hit_counters (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  hit_accept,
  input  logic [31:0] hit_discard_count,
  input  logic        clear,
  input  logic [3:0]  read_select,
  output logic [31:0] read_value,
  output logic        discard_seen
);

  logic [15:0][3:0] amount;
  logic [31:0]      counts [16];

  // accepted counters first, overflow counters above them
  always_comb begin
    for (int port = 0; port < 8; port++) begin
      amount[port] = {3'd0, hit_accept[port]};
      amount[port + 8] = hit_discard_count[4 * port +: 4];
    end
  end

  // each half has its own clock gate, so the upper half is clocked only on a carry and its adder stays short
  for (genvar index = 0; index < 16; index++) begin : g_counter
    logic        low_clock;
    logic        high_clock;
    logic [15:0] low;
    logic [15:0] high;
    logic [16:0] low_sum;

    assign low_sum = {1'b0, low} + 17'(amount[index]);

    // both gates open during reset, so the counter is cleared even where
    // the reset was already low when the flops powered up
    clock_gate u_low_gate (
      .clk         (clk_core),
      .enable      ((amount[index] != 4'd0) | clear | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (low_clock)
    );

    clock_gate u_high_gate (
      .clk         (clk_core),
      .enable      (low_sum[16] | clear | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (high_clock)
    );

    always_ff @(posedge low_clock or negedge rst_n) begin
      if (!rst_n) begin
        low <= '0;
      end else if (clear) begin
        low <= '0;
      end else begin
        low <= low_sum[15:0];
      end
    end

    always_ff @(posedge high_clock or negedge rst_n) begin
      if (!rst_n) begin
        high <= '0;
      end else if (clear) begin
        high <= '0;
      end else begin
        high <= high + 16'd1;
      end
    end

    assign counts[index] = {high, low};
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      read_value <= '0;
    end else begin
      read_value <= counts[read_select];
    end
  end

  assign discard_seen = |hit_discard_count;

endmodule
