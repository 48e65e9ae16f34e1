module page_allocator (
  input  logic            clk_core,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            release_all,
  output logic [7:0][5:0] queue_page,
  output logic [7:0]      queue_valid,
  output logic            map_empty,
  input  logic [4:0]      queue_take,
  input  logic [3:0]      record_open,
  input  logic [3:0]      link_write,
  input  logic [3:0][5:0] link_from,
  input  logic [3:0][5:0] link_to,
  output logic [6:0]      free_pages,
  output logic [2:0]      pages_opened,
  input  logic [5:0]      chain_page,
  output logic [5:0]      chain_next
);

  logic [63:0]       free_map;
  logic [1:0]        rotation;
  logic [3:0]        quarter_free;
  logic [3:0][3:0]   quarter_first;
  logic [3:0]        refill_valid;
  logic [3:0][5:0]   refill_page;
  logic [2:0]        refill_count;
  logic [3:0]        queue_count;
  logic [11:0][5:0]  combined_page;
  logic [11:0]       combined_valid;
  logic [63:0]       refill_taken;
  logic [63:0][5:0]  next_page;
  logic [3:0][63:0]  link_select;

  // lowest free page of each quarter of the map
  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      quarter_free[quarter] = |free_map[16 * quarter +: 16];
      quarter_first[quarter] = 4'd0;
      for (int index = 15; index >= 0; index--)
        if (free_map[16 * quarter + index])
          quarter_first[quarter] = 4'(index);
    end
  end

  // Refill one page from each quarter in turn, up to four and up to a full
  // queue. Quarters dealt in rotation differ by at most one free page, so
  // the quarters that still hold pages follow the rotation pointer.
  always_comb begin
    refill_count = 3'd0;
    refill_taken = 64'd0;
    for (int slot = 0; slot < 4; slot++) begin
      logic [1:0] quarter;
      quarter = rotation + 2'(slot);
      refill_valid[slot] = !queue_valid[7 - slot] && quarter_free[quarter];
      if (slot > 0)
        refill_valid[slot] = refill_valid[slot] && refill_valid[slot - 1];
      refill_page[slot] = {quarter, quarter_first[quarter]};
      refill_count = refill_count + 3'(refill_valid[slot]);
      if (refill_valid[slot])
        refill_taken[refill_page[slot]] = 1'b1;
    end
  end

  // queue entries followed by the refill, shifted by the pages taken
  always_comb begin
    queue_count = 4'd0;
    for (int index = 0; index < 8; index++)
      queue_count = queue_count + 4'(queue_valid[index]);
    for (int index = 0; index < 12; index++) begin
      if (index < 8 && queue_valid[index % 8])
        combined_page[index] = queue_page[index % 8];
      else
        combined_page[index] = refill_page[2'(4'(index) - queue_count)];
      combined_valid[index] = 4'(index) < queue_count + 4'(refill_count);
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 8'd0;
    end else if (release_all) begin
      queue_valid <= 8'd0;
    end else begin
      for (int index = 0; index < 8; index++) begin
        logic valid;
        valid = 1'b0;
        for (int taken = 0; taken < 5; taken++)
          valid = valid | (queue_take[taken] & combined_valid[index + taken]);
        queue_valid[index] <= valid;
      end
    end
  end

  // Queued pages are not reset. The allocator takes an entry only where
  // queue_valid is set, and the refill reads valid entries alone.
  always_ff @(posedge clk_core) begin
    if (!release_all) begin
      for (int index = 0; index < 8; index++) begin
        logic [5:0] page;
        page = 6'd0;
        for (int taken = 0; taken < 5; taken++)
          page = page | ({6{queue_take[taken]}} & combined_page[index + taken]);
        queue_page[index] <= page;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      free_map <= {64{1'b1}};
      rotation <= 2'd0;
    end else if (release_all) begin
      free_map <= {64{1'b1}};
      rotation <= 2'd0;
    end else begin
      free_map <= free_map & ~refill_taken;
      rotation <= rotation + refill_count[1:0];
    end
  end

  assign map_empty = free_map == 64'd0;

  // pages neither in a chain nor open, from the retirement record
  always_comb begin
    pages_opened = 3'd0;
    for (int w = 0; w < 4; w++)
      pages_opened = pages_opened + 3'(record_open[w]);
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n)
      free_pages <= 7'd64;
    else if (release_all)
      free_pages <= 7'd64;
    else
      free_pages <= free_pages - 7'(pages_opened);
  end

  // chain links, written when a slice opens a page behind its tail
  always_comb begin
    for (int w = 0; w < 4; w++)
      link_select[w] = link_write[w] ? (64'd1 << link_from[w]) : 64'd0;
  end

  for (genvar page = 0; page < 64; page++) begin : g_link
    logic       link_clk;
    logic       write;
    logic [5:0] target;
    logic [5:0] link;

    always_comb begin
      write = 1'b0;
      target = 6'd0;
      for (int w = 0; w < 4; w++) begin
        write = write | link_select[w][page];
        target = target | ({6{link_select[w][page]}} & link_to[w]);
      end
    end

    clock_gate u_clock_gate (
      .clk         (clk_core),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      link <= target;
    end

    assign next_page[page] = link;
  end

  assign chain_next = next_page[chain_page];

endmodule
