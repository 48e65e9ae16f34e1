module reset_local (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic rst_local_n
);

  logic released;

  // rst_n is already synchronous to clk, so one stage re-times its release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      released <= 1'b0;
    else
      released <= 1'b1;
  end

  // shift mode must not reset the flops it shifts through
  assign rst_local_n = released | scan_en;

endmodule
