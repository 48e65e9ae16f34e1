module page_allocator (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       release_all,
  input  logic       page_taken,
  input  logic       link_write,
  input  logic [5:0] link_page,
  output logic       prefetch_valid,
  output logic [5:0] prefetch_page,
  output logic [6:0] free_pages,
  output logic       pages_exhausted,
  input  logic [5:0] chain_page,
  output logic [5:0] chain_next
);

  logic [63:0]      free_map;
  logic [63:0][5:0] next_page;
  logic [5:0]       first_free;
  logic             any_free;

  always_comb begin
    first_free = 6'd0;
    for (int page = 63; page >= 0; page--)
      if (free_map[page])
        first_free = 6'(page);
  end

  assign any_free = free_map != 64'd0;
  assign pages_exhausted = free_pages == 7'd0;

  // the prefetched page is refilled in the cycle after it is taken,
  // which keeps the free map out of the allocation loop
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      free_map <= {64{1'b1}};
      prefetch_valid <= 1'b0;
      prefetch_page <= 6'd0;
      free_pages <= 7'd64;
    end else if (release_all) begin
      free_map <= {64{1'b1}};
      prefetch_valid <= 1'b0;
      free_pages <= 7'd64;
    end else if (page_taken) begin
      prefetch_valid <= 1'b0;
      free_pages <= free_pages - 7'd1;
    end else if (!prefetch_valid && any_free) begin
      prefetch_valid <= 1'b1;
      prefetch_page <= first_free;
      free_map[first_free] <= 1'b0;
    end
  end

  // chain links, written only when a full tail page gets its successor
  for (genvar page = 0; page < 64; page++) begin : g_link
    logic       link_clk;
    logic [5:0] link;

    clock_gate u_clock_gate (
      .clk         (clk_core),
      .enable      (link_write && (link_page == 6'(page))),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      link <= prefetch_page;
    end

    assign next_page[page] = link;
  end

  assign chain_next = next_page[chain_page];

endmodule
