module hit_port #(
  parameter  int N_SLICES = 16,
  localparam int SLICE_BITS = $clog2(N_SLICES)
) (
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  hit_valid,
  output logic                  hit_ready,
  input  logic [39:0]           hit_data,
  input  logic                  accept_enable,
  input  logic                  memory_room,
  output logic                  hit_accept,
  output logic [SLICE_BITS-1:0] accept_slice,
  output logic                  out_valid,
  output logic [39:0]           out_data,
  input  logic                  out_take
);

  logic [1:0]       entry_clk;
  logic [1:0][39:0] entry;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       occupancy;
  logic [1:0]       occupancy_next;
  logic             accepted;

  assign accepted = hit_valid && hit_ready;
  assign out_valid = occupancy != 2'd0;
  assign out_data = entry[read_pointer];

  always_comb begin
    occupancy_next = occupancy;
    if (accepted && !out_take)
      occupancy_next = occupancy + 2'd1;
    else if (!accepted && out_take)
      occupancy_next = occupancy - 2'd1;
  end

  // skid entries
  for (genvar slot = 0; slot < 2; slot++) begin : g_entry
    logic [39:0] data;

    clock_gate u_clock_gate (
      .clk         (clk_core),
      .enable      (accepted && (write_pointer == 1'(slot))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[slot])
    );

    always_ff @(posedge entry_clk[slot]) begin
      data <= hit_data;
    end

    assign entry[slot] = data;
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      occupancy <= 2'd0;
      hit_ready <= 1'b0;
      hit_accept <= 1'b0;
    end else begin
      if (accepted)
        write_pointer <= !write_pointer;
      if (out_take)
        read_pointer <= !read_pointer;
      occupancy <= occupancy_next;
      hit_ready <= accept_enable && memory_room && (occupancy_next < 2'd2);
      hit_accept <= accepted;
    end
  end

  // read only with hit_accept, so not reset
  always_ff @(posedge clk_core) begin
    accept_slice <= hit_data[31 -: SLICE_BITS];
  end

endmodule
