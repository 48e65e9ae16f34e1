module partition_regs #(
  parameter int N_SLICES = 16
) (
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic             cfg_write,
  input  logic [4:0]       cfg_addr,
  input  logic [15:0]      cfg_wdata,
  output logic [15:0]      cfg_rdata,
  output logic [19:0]      table_write,
  input  logic [9:0][15:0] slope,
  input  logic [9:0][15:0] intercept,
  input  logic [6:0]       free_pages,
  output logic             memory_room,
  output logic             below_reserve,
  input  logic             accept_enable,
  input  logic             pipeline_idle,
  output logic             flush_done
);

  logic [6:0]  reserve;
  logic [15:0] read_value;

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
      read_value = {9'd0, reserve};
  end

  assign memory_room = free_pages >= reserve;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      reserve <= 7'(N_SLICES + 2);
      cfg_rdata <= 16'd0;
      below_reserve <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      if (cfg_write && cfg_addr == 5'd20)
        reserve <= cfg_wdata[6:0];
      cfg_rdata <= read_value;
      below_reserve <= !memory_room;
      flush_done <= !accept_enable && pipeline_idle;
    end
  end

endmodule
