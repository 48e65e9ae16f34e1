module hit_counters (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  hit_accept,
  input  logic [7:0]  hit_discard,
  input  logic        clear,
  input  logic [3:0]  read_select,
  output logic [31:0] read_value,
  output logic        discard_seen
);

  logic [15:0] strobes;
  logic [31:0] counts [16];

  // accepted counters first, overflow counters above them
  assign strobes = {hit_discard, hit_accept};

  // each half has its own clock gate, so the upper half is clocked only on a carry and its adder stays short
  for (genvar index = 0; index < 16; index++) begin : g_counter
    logic        low_clock;
    logic        high_clock;
    logic [15:0] low;
    logic [15:0] high;

    // both gates open during reset, so the counter is cleared even where
    // the reset was already low when the flops powered up
    clock_gate u_low_gate (
      .clk         (clk_core),
      .enable      (strobes[index] | clear | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (low_clock)
    );

    clock_gate u_high_gate (
      .clk         (clk_core),
      .enable      ((strobes[index] & (&low)) | clear | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (high_clock)
    );

    always_ff @(posedge low_clock or negedge rst_n) begin
      if (!rst_n) begin
        low <= '0;
      end else if (clear) begin
        low <= '0;
      end else begin
        low <= low + 16'd1;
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

  assign discard_seen = |hit_discard;

endmodule
