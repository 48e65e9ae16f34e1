module curve_table (
  input  logic            clk_core,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [19:0]     entry_write,
  input  logic [15:0]     write_data,
  output logic [9:0][15:0] slope,
  output logic [9:0][15:0] intercept
);

  logic [19:0]       entry_clk;
  logic [19:0][15:0] entry_value;

  for (genvar entry = 0; entry < 20; entry++) begin : g_entry
    // the gate opens during reset, so the entry is cleared even where
    // the reset was already low when the flops powered up
    clock_gate u_clock_gate (
      .clk         (clk_core),
      .enable      (entry_write[entry] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [15:0] value;

    always_ff @(posedge entry_clk[entry] or negedge rst_n) begin
      if (!rst_n)
        value <= 16'd0;
      else
        value <= write_data;
    end

    assign entry_value[entry] = value;
  end

  assign slope = entry_value[9:0];
  assign intercept = entry_value[19:10];

endmodule
