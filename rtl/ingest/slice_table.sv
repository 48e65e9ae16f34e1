module slice_table #(
  parameter  int N_SLICES = 16,
  localparam int SLICE_BITS = $clog2(N_SLICES)
) (
  input  logic                     clk_core,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     release_all,
  input  logic [N_SLICES-1:0]      update_a,
  input  logic [N_SLICES-1:0]      update_b,
  input  logic [5:0]               new_position_a,
  input  logic [5:0]               new_position_b,
  input  logic                     new_page_a,
  input  logic                     new_page_b,
  input  logic [5:0]               prefetch_page,
  output logic [N_SLICES-1:0]      slice_valid,
  output logic [N_SLICES-1:0][5:0] slice_position,
  output logic [N_SLICES-1:0][5:0] slice_tail_page,
  input  logic [4:0]               count_slice,
  output logic [12:0]              count_value,
  input  logic [4:0]               drain_slice,
  output logic [5:0]               drain_head_page,
  output logic [5:0]               drain_tail_page,
  output logic [5:0]               drain_position
);

  logic [N_SLICES-1:0]      slice_clk;
  logic [N_SLICES-1:0][5:0] head_page;
  logic [N_SLICES-1:0][5:0] extra_pages;
  logic                     count_in_range;
  logic [SLICE_BITS-1:0]    count_index;
  logic [12:0]              count_next;

  for (genvar slice = 0; slice < N_SLICES; slice++) begin : g_slice
    logic [5:0] position_next;
    logic       page_next;

    assign position_next = update_a[slice] ? new_position_a : new_position_b;
    assign page_next = update_a[slice] ? new_page_a : new_page_b;

    // the gate opens during reset, so the entry is cleared even where
    // the reset was already low when the flops powered up
    clock_gate u_clock_gate (
      .clk         (clk_core),
      .enable      (update_a[slice] || update_b[slice] || release_all || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slice_clk[slice])
    );

    logic       valid;
    logic [5:0] position;
    logic [5:0] tail;
    logic [5:0] head;
    logic [5:0] extra;

    always_ff @(posedge slice_clk[slice] or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
        position <= 6'd0;
        tail <= 6'd0;
        head <= 6'd0;
        extra <= 6'd0;
      end else if (release_all) begin
        valid <= 1'b0;
        position <= 6'd0;
        extra <= 6'd0;
      end else begin
        position <= position_next;
        if (page_next) begin
          valid <= 1'b1;
          tail <= prefetch_page;
          if (valid)
            extra <= extra + 6'd1;
          else
            head <= prefetch_page;
        end
      end
    end

    assign slice_valid[slice] = valid;
    assign slice_position[slice] = position;
    assign slice_tail_page[slice] = tail;
    assign head_page[slice] = head;
    assign extra_pages[slice] = extra;
  end

  // count query from the full pages and the tail position. Position 0 of a
  // valid slice means that its tail page is full
  assign count_in_range = {1'b0, count_slice} < 6'(N_SLICES);
  assign count_index = count_slice[SLICE_BITS-1:0];
  assign count_next = {extra_pages[count_index], 6'd0} + {6'd0, slice_position[count_index] == 6'd0, slice_position[count_index]};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n)
      count_value <= 13'd0;
    else if (count_in_range && slice_valid[count_index])
      count_value <= count_next;
    else
      count_value <= 13'd0;
  end

  assign drain_head_page = head_page[drain_slice[SLICE_BITS-1:0]];
  assign drain_tail_page = slice_tail_page[drain_slice[SLICE_BITS-1:0]];
  assign drain_position = slice_position[drain_slice[SLICE_BITS-1:0]];

endmodule
