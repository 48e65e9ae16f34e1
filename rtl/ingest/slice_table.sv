module slice_table #(
  parameter  int N_SLICES = 16,
  localparam int SLICE_BITS = $clog2(N_SLICES),
  localparam int RESET_GROUPS = N_SLICES / 4
) (
  input  logic                           clk_core,
  input  logic [RESET_GROUPS-1:0]        rst_n,
  input  logic                           scan_en,
  input  logic                           release_all,
  output logic [N_SLICES-1:0]            p_valid,
  output logic [N_SLICES-1:0][5:0]       p_page,
  output logic [N_SLICES-1:0][3:0][7:0]  p_fill,
  output logic [N_SLICES-1:0]            q_valid,
  output logic [N_SLICES-1:0][5:0]       q_page,
  output logic [N_SLICES-1:0][3:0][7:0]  q_fill,
  input  logic [N_SLICES-1:0]            slice_touch,
  input  logic [N_SLICES-1:0][3:0]       p_advance,
  input  logic [N_SLICES-1:0][3:0]       q_advance,
  input  logic [N_SLICES-1:0]            page_open,
  input  logic [N_SLICES-1:0][5:0]       open_page,
  input  logic [3:0]                     record_open,
  input  logic [3:0][SLICE_BITS-1:0]     record_slice,
  input  logic [3:0][5:0]                record_page,
  output logic [3:0]                     link_write,
  output logic [3:0][5:0]                link_from,
  output logic [3:0][5:0]                link_to,
  output logic [N_SLICES-1:0][5:0]       open_rows,
  input  logic [4:0]                     count_slice,
  input  logic                           count_waiting,
  output logic [12:0]                    count_value,
  input  logic [4:0]                     drain_slice,
  output logic [5:0]                     drain_head_page,
  output logic [6:0]                     drain_closed_pages,
  output logic                           drain_p_valid,
  output logic [5:0]                     drain_p_page,
  output logic [3:0][7:0]                drain_p_fill,
  output logic                           drain_q_valid,
  output logic [5:0]                     drain_q_page,
  output logic [3:0][7:0]                drain_q_fill
);

  logic [N_SLICES-1:0]      chained;
  logic [N_SLICES-1:0][5:0] head_page;
  logic [N_SLICES-1:0][5:0] tail_page;
  logic [N_SLICES-1:0][6:0] closed_pages;
  logic [N_SLICES-1:0]      closed_last_cycle;

  logic [N_SLICES-1:0][5:0] p_words;
  logic                     count_in_range;
  logic [SLICE_BITS-1:0]    count_index;
  logic [N_SLICES-1:0][6:0] open_words;
  logic [12:0]              count_next;

  // open pages and fill counts
  for (genvar slice = 0; slice < N_SLICES; slice++) begin : g_open
    logic            slice_rst_n;
    logic            open_clk;
    logic            closed_before;
    logic            valid_p;
    logic [5:0]      page_p;
    logic [3:0][7:0] fill_p;
    logic            valid_q;
    logic [5:0]      page_q;
    logic [3:0][7:0] fill_q;
    logic [3:0][7:0] fill_p_next;
    logic [3:0][7:0] fill_q_next;
    logic            open_as_p;
    logic            open_as_q;
    logic            valid_p_next;
    logic [5:0]      page_p_next;
    logic            valid_q_next;
    logic [5:0]      page_q_next;
    logic            close;

    always_comb begin
      for (int b = 0; b < 4; b++) begin
        fill_p_next[b] = p_advance[slice][b] ? {fill_p[b][6:0], 1'b1} : fill_p[b];
        fill_q_next[b] = q_advance[slice][b] ? {fill_q[b][6:0], 1'b1} : fill_q[b];
      end
      open_as_p = page_open[slice] && !valid_p;
      open_as_q = page_open[slice] && valid_p;
      valid_p_next = valid_p || open_as_p;
      page_p_next = open_as_p ? open_page[slice] : page_p;
      valid_q_next = valid_q || open_as_q;
      page_q_next = open_as_q ? open_page[slice] : page_q;
      close = valid_p && fill_p[0][7] && fill_p[1][7] && fill_p[2][7] && fill_p[3][7];
    end

    assign slice_rst_n = rst_n[slice / 4];

    // the gate opens during reset, so the entry is cleared even where
    // the reset was already low when the flops powered up
    clock_gate u_clock_gate (
      .clk         (clk_core),
      .enable      (slice_touch[slice] || close || release_all || !slice_rst_n),
      .test_enable (scan_en),
      .gated_clk   (open_clk)
    );

    // A page full in all four banks is closed at the next edge, and Q, if
    // open, moves to P then. Until that edge every level of the slice is 8
    // plus Q's count, so the choice is the same as with Q already in P, and
    // the close stays out of the grant's path.
    always_ff @(posedge open_clk or negedge slice_rst_n) begin
      if (!slice_rst_n) begin
        valid_p <= 1'b0;
        fill_p <= '0;
        valid_q <= 1'b0;
        fill_q <= '0;
      end else if (release_all) begin
        valid_p <= 1'b0;
        fill_p <= '0;
        valid_q <= 1'b0;
        fill_q <= '0;
      end else if (close) begin
        valid_p <= valid_q_next;
        fill_p <= fill_q_next;
        valid_q <= 1'b0;
        fill_q <= '0;
      end else begin
        valid_p <= valid_p_next;
        fill_p <= fill_p_next;
        valid_q <= valid_q_next;
        fill_q <= fill_q_next;
      end
    end

    // page numbers are not reset, since each is read only while its valid bit is set
    always_ff @(posedge open_clk) begin
      if (!release_all) begin
        if (close) begin
          page_p <= page_q_next;
        end else begin
          page_p <= page_p_next;
          page_q <= page_q_next;
        end
      end
    end

    always_ff @(posedge clk_core or negedge slice_rst_n) begin
      if (!slice_rst_n)
        closed_before <= 1'b0;
      else
        closed_before <= close && !release_all;
    end

    assign p_valid[slice] = valid_p;
    assign p_page[slice] = page_p;
    assign p_fill[slice] = fill_p;
    assign q_valid[slice] = valid_q;
    assign q_page[slice] = page_q;
    assign q_fill[slice] = fill_q;
    assign closed_last_cycle[slice] = closed_before;
  end

  // chain ends, one cycle after the retirement record
  for (genvar slice = 0; slice < N_SLICES; slice++) begin : g_chain
    logic       slice_rst_n;
    logic       chain_clk;
    logic       opened;
    logic [5:0] page;
    logic       has_chain;
    logic [5:0] head;
    logic [5:0] tail;
    logic [6:0] closed;

    always_comb begin
      opened = 1'b0;
      page = 6'd0;
      for (int w = 0; w < 4; w++)
        if (record_open[w] && record_slice[w] == SLICE_BITS'(slice)) begin
          opened = 1'b1;
          page = record_page[w];
        end
    end

    assign slice_rst_n = rst_n[slice / 4];

    clock_gate u_clock_gate (
      .clk         (clk_core),
      .enable      (opened || closed_last_cycle[slice] || release_all || !slice_rst_n),
      .test_enable (scan_en),
      .gated_clk   (chain_clk)
    );

    always_ff @(posedge chain_clk or negedge slice_rst_n) begin
      if (!slice_rst_n) begin
        has_chain <= 1'b0;
        closed <= 7'd0;
      end else if (release_all) begin
        has_chain <= 1'b0;
        closed <= 7'd0;
      end else begin
        if (opened)
          has_chain <= 1'b1;
        if (closed_last_cycle[slice])
          closed <= closed + 7'd1;
      end
    end

    // Head and tail are not reset. The tail is read only for a link, which
    // needs has_chain, and the head only once a page has closed, which is
    // well after has_chain was set.
    always_ff @(posedge chain_clk) begin
      if (!release_all && opened) begin
        tail <= page;
        if (!has_chain)
          head <= page;
      end
    end

    assign chained[slice] = has_chain;
    assign head_page[slice] = head;
    assign tail_page[slice] = tail;
    assign closed_pages[slice] = closed;
  end

  // links of the pages opened, at most one for each slice
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      link_write[w] = record_open[w] && chained[record_slice[w]];
      link_from[w] = tail_page[record_slice[w]];
      link_to[w] = record_page[w];
    end
  end

  function automatic logic [3:0] fill_words(logic [7:0] fill);
    logic [3:0] words;
    words = 4'd0;
    for (int index = 0; index < 8; index++)
      if (fill[index])
        words = 4'(index + 1);
    return words;
  endfunction

  // Rows a slice can still write before any of its pages can need a new one.
  // The fullest bank of a page is the OR of its bank codes.
  always_comb begin
    for (int s = 0; s < N_SLICES; s++) begin
      logic [7:0] p_top;
      logic [7:0] q_top;
      p_words[s] = 6'd0;
      p_top = 8'd0;
      q_top = 8'd0;
      for (int b = 0; b < 4; b++) begin
        p_words[s] = p_words[s] + 6'(fill_words(p_fill[s][b]));
        p_top = p_top | p_fill[s][b];
        q_top = q_top | q_fill[s][b];
      end
      if (!p_valid[s])
        open_rows[s] = 6'd0;
      else if (!q_valid[s])
        open_rows[s] = 6'd8 - 6'(fill_words(p_top));
      else
        open_rows[s] = 6'd40 - p_words[s] - 6'(fill_words(q_top));
    end
  end

  // count query: full pages, the words of the open pages and the waiting hit.
  // Each slice's open words are summed ahead of the query multiplexer, since
  // the query input arrives late from the top.
  always_comb begin
    for (int s = 0; s < N_SLICES; s++) begin
      open_words[s] = 7'(p_words[s]);
      for (int b = 0; b < 4; b++)
        open_words[s] = open_words[s] + 7'(fill_words(q_fill[s][b]));
    end
  end

  assign count_in_range = {1'b0, count_slice} < 6'(N_SLICES);
  assign count_index = count_slice[SLICE_BITS-1:0];
  assign count_next = {closed_pages[count_index][6:0], 6'd0} + {5'd0, open_words[count_index], 1'b0} + 13'(count_waiting);

  always_ff @(posedge clk_core or negedge rst_n[0]) begin
    if (!rst_n[0])
      count_value <= 13'd0;
    else if (count_in_range)
      count_value <= count_next;
    else
      count_value <= 13'd0;
  end

  // drain reads
  assign drain_head_page = head_page[drain_slice[SLICE_BITS-1:0]];
  assign drain_closed_pages = closed_pages[drain_slice[SLICE_BITS-1:0]];
  assign drain_p_valid = p_valid[drain_slice[SLICE_BITS-1:0]];
  assign drain_p_page = p_page[drain_slice[SLICE_BITS-1:0]];
  assign drain_p_fill = p_fill[drain_slice[SLICE_BITS-1:0]];
  assign drain_q_valid = q_valid[drain_slice[SLICE_BITS-1:0]];
  assign drain_q_page = q_page[drain_slice[SLICE_BITS-1:0]];
  assign drain_q_fill = q_fill[drain_slice[SLICE_BITS-1:0]];

endmodule
