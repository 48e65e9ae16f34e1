module bank_allocator #(
  parameter  int N_SLICES = 16,
  localparam int SLICE_BITS = $clog2(N_SLICES),
  localparam int DEPTH = N_SLICES / 2 + 8,
  localparam int OCCUPANCY_BITS = $clog2(DEPTH + 1)
) (
  input  logic                                clk_core,
  input  logic                                rst_n,
  input  logic [OCCUPANCY_BITS-1:0]           occupancy,
  input  logic                                word_write,
  input  logic [7:0]                          new_valid,
  input  logic [7:0][SLICE_BITS-1:0]          new_slice,
  input  logic [3:0][SLICE_BITS-1:0]          stored_slice,
  input  logic [3:0][5:0]                     window_ports,
  output logic [4:0]                          remove,
  output logic                                window_empty,
  input  logic [N_SLICES-1:0]                 p_valid,
  input  logic [N_SLICES-1:0][5:0]            p_page,
  input  logic [N_SLICES-1:0][3:0][7:0]       p_fill,
  input  logic [N_SLICES-1:0]                 q_valid,
  input  logic [N_SLICES-1:0][5:0]            q_page,
  input  logic [N_SLICES-1:0][3:0][7:0]       q_fill,
  output logic [N_SLICES-1:0]                 slice_touch,
  output logic [N_SLICES-1:0][3:0]            p_advance,
  output logic [N_SLICES-1:0][3:0]            q_advance,
  output logic [N_SLICES-1:0]                 page_open,
  output logic [N_SLICES-1:0][5:0]            open_page,
  input  logic [7:0][5:0]                     queue_page,
  input  logic [7:0]                          queue_valid,
  input  logic                                map_empty,
  output logic [4:0]                          queue_take,
  output logic [3:0]                          bank_write,
  output logic [3:0][8:0]                     bank_address,
  output logic [3:0][3:0]                     bank_word,
  output logic [3:0]                          record_valid,
  output logic [3:0]                          record_open,
  output logic [3:0][SLICE_BITS-1:0]          record_slice,
  output logic [3:0][5:0]                     record_page,
  output logic [31:0]                         hit_discard_count
);

  logic [3:0]                 window_valid;
  logic [3:0][SLICE_BITS-1:0] window_slice;
  logic [3:0][N_SLICES-1:0]   window_select;

  logic [3:0]                 word_p_valid;
  logic [3:0][5:0]            word_p_page;
  logic [3:0][3:0][7:0]       word_p_fill;
  logic [3:0]                 word_q_valid;
  logic [3:0][5:0]            word_q_page;
  logic [3:0][3:0][7:0]       word_q_fill;

  logic [3:0][3:0][3:0]       prefer;
  logic [3:0][3:0]            best_of_three;
  logic [3:0]                 taken_by_two;
  logic [3:0][3:0]            chosen;

  logic [3:0]                 p_full;
  logic [3:0]                 q_full;
  logic [3:0][7:0]            row_fill;
  logic [3:0][2:0]            row;
  logic [3:0]                 needs_page;

  logic [4:0][7:0]            pointer;
  logic [3:0]                 shares;
  logic [3:0][5:0]            shared_page;
  logic [3:0]                 new_open;
  logic [3:0]                 available;
  logic [3:0][5:0]            queue_entry;
  logic [3:0]                 opened;
  logic [3:0][5:0]            page;
  logic [3:0]                 blocked;
  logic [3:0]                 discard;
  logic [3:0]                 in_run;
  logic [3:0]                 granted;

  logic [7:0][SLICE_BITS-1:0] candidate_slice;
  logic [7:0]                 candidate_valid;
  logic [7:0][N_SLICES-1:0]   candidate_select;
  logic [3:0]                 window_valid_next;
  logic [3:0][SLICE_BITS-1:0] window_slice_next;
  logic [3:0][N_SLICES-1:0]   window_select_next;

  logic [3:0]                 record_discard;
  logic [3:0][5:0]            record_ports;

  function automatic logic [2:0] fill_count(logic [7:0] fill);
    logic [2:0] count;
    count = 3'd0;
    for (int index = 0; index < 7; index++)
      if (fill[index])
        count = 3'(index + 1);
    return count;
  endfunction

  // slice state of each window word, selected by the one-hot copy of its slice
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      word_p_valid[w] = |(window_select[w] & p_valid);
      word_q_valid[w] = |(window_select[w] & q_valid);
      word_p_page[w] = 6'd0;
      word_q_page[w] = 6'd0;
      word_p_fill[w] = '0;
      word_q_fill[w] = '0;
      for (int s = 0; s < N_SLICES; s++) begin
        word_p_page[w] = word_p_page[w] | ({6{window_select[w][s]}} & p_page[s]);
        word_q_page[w] = word_q_page[w] | ({6{window_select[w][s]}} & q_page[s]);
        word_p_fill[w] = word_p_fill[w] | ({32{window_select[w][s]}} & p_fill[s]);
        word_q_fill[w] = word_q_fill[w] | ({32{window_select[w][s]}} & q_fill[s]);
      end
    end
  end

  // Levels are 16-bit thermometer codes (P's fill, then Q's), so one level
  // is below another exactly where it lacks a bit that the other has.
  always_comb begin
    for (int w = 0; w < 4; w++)
      for (int b = 0; b < 4; b++)
        for (int c = 0; c < 4; c++) begin
          logic [15:0] level_b;
          logic [15:0] level_c;
          level_b = {word_q_fill[w][b], word_p_fill[w][b]};
          level_c = {word_q_fill[w][c], word_p_fill[w][c]};
          if (b < c)
            prefer[w][b][c] = (level_b & ~level_c) == 16'd0;
          else
            prefer[w][b][c] = (level_c & ~level_b) != 16'd0;
        end
  end

  // Bank choice in age order. Valid window words form a prefix, so each
  // older word has taken exactly one bank, and the choices of words 1 and 2
  // are formed for every set of banks that can be taken before them.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      chosen[0][b] = window_valid[0];
      for (int c = 0; c < 4; c++)
        if (c != b)
          chosen[0][b] = chosen[0][b] && prefer[0][b][c];
    end

    for (int taken = 0; taken < 4; taken++)
      for (int b = 0; b < 4; b++) begin
        best_of_three[taken][b] = (b != taken);
        for (int c = 0; c < 4; c++)
          if (c != b && c != taken)
            best_of_three[taken][b] = best_of_three[taken][b] && prefer[1][b][c];
      end
    chosen[1] = 4'd0;
    for (int taken = 0; taken < 4; taken++)
      chosen[1] = chosen[1] | ({4{window_valid[1] && chosen[0][taken]}} & best_of_three[taken]);

    taken_by_two = chosen[0] | chosen[1];
    chosen[2] = 4'd0;
    for (int x = 0; x < 4; x++)
      for (int y = x + 1; y < 4; y++) begin
        logic [3:0] best_of_two;
        int         first;
        int         other;
        first = (x == 0) ? ((y == 1) ? 2 : 1) : 0;
        other = 6 - x - y - first;
        best_of_two = 4'd0;
        best_of_two[first] = prefer[2][first][other];
        best_of_two[other] = !prefer[2][first][other];
        chosen[2] = chosen[2] | ({4{window_valid[2] && taken_by_two[x] && taken_by_two[y]}} & best_of_two);
      end

    chosen[3] = {4{window_valid[3]}} & ~(taken_by_two | chosen[2]);
  end

  // row and page need in the chosen bank
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      p_full[w] = 1'b0;
      q_full[w] = 1'b0;
      row_fill[w] = 8'd0;
      for (int b = 0; b < 4; b++) begin
        p_full[w] = p_full[w] | (chosen[w][b] & word_p_fill[w][b][7]);
        q_full[w] = q_full[w] | (chosen[w][b] & word_q_fill[w][b][7]);
        row_fill[w] = row_fill[w] | ({8{chosen[w][b]}} & (word_p_fill[w][b][7] ? word_q_fill[w][b] : word_p_fill[w][b]));
      end
      row[w] = fill_count(row_fill[w]);
      needs_page[w] = !word_p_valid[w] || (p_full[w] && !word_q_valid[w]);
    end
  end

  // Pages come from the prefetch queue through a one-hot pointer that moves
  // one entry at each word opening a page. A younger word of a slice that
  // already opened a page in this cycle writes into that page.
  always_comb begin
    pointer[0] = 8'd1;
    for (int w = 0; w < 4; w++) begin
      shares[w] = 1'b0;
      shared_page[w] = 6'd0;
      for (int v = 0; v < w; v++)
        if (opened[v] && window_slice[v] == window_slice[w]) begin
          shares[w] = 1'b1;
          shared_page[w] = queue_entry[v];
        end
      new_open[w] = window_valid[w] && needs_page[w] && !shares[w];
      available[w] = |(pointer[w] & queue_valid);
      queue_entry[w] = 6'd0;
      for (int index = 0; index < 8; index++)
        queue_entry[w] = queue_entry[w] | ({6{pointer[w][index]}} & queue_page[index]);
      opened[w] = new_open[w] && available[w];
      pointer[w + 1] = new_open[w] ? {pointer[w][6:0], 1'b0} : pointer[w];

      if (word_p_valid[w] && !p_full[w])
        page[w] = word_p_page[w];
      else if (word_p_valid[w] && word_q_valid[w])
        page[w] = word_q_page[w];
      else if (shares[w])
        page[w] = shared_page[w];
      else
        page[w] = queue_entry[w];
    end
  end

  // outcome of each word, and the run that leaves the window
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      blocked[w] = window_valid[w] && ((p_full[w] && q_full[w]) || (new_open[w] && !available[w] && (!map_empty || word_p_valid[w])));
      discard[w] = new_open[w] && !available[w] && map_empty && !word_p_valid[w];
      in_run[w] = window_valid[w] && !blocked[w];
      if (w > 0)
        in_run[w] = in_run[w] && in_run[w - 1];
      granted[w] = in_run[w] && !discard[w];
    end
    remove[0] = !in_run[0];
    for (int count = 1; count < 4; count++)
      remove[count] = in_run[count - 1] && !in_run[count];
    remove[4] = in_run[3];
    queue_take = 5'd0;
    for (int count = 0; count < 5; count++)
      queue_take = queue_take | ({5{remove[count]}} & pointer[count][4:0]);
  end

  // slice table updates
  always_comb begin
    for (int s = 0; s < N_SLICES; s++) begin
      slice_touch[s] = 1'b0;
      page_open[s] = 1'b0;
      open_page[s] = 6'd0;
      for (int b = 0; b < 4; b++) begin
        p_advance[s][b] = 1'b0;
        q_advance[s][b] = 1'b0;
      end
      for (int w = 0; w < 4; w++) begin
        slice_touch[s] = slice_touch[s] | window_select[w][s];
        page_open[s] = page_open[s] | (window_select[w][s] & in_run[w] & opened[w]);
        open_page[s] = open_page[s] | ({6{window_select[w][s] & in_run[w] & opened[w]}} & queue_entry[w]);
        for (int b = 0; b < 4; b++) begin
          p_advance[s][b] = p_advance[s][b] | (window_select[w][s] & granted[w] & chosen[w][b] & !p_full[w]);
          q_advance[s][b] = q_advance[s][b] | (window_select[w][s] & granted[w] & chosen[w][b] & p_full[w]);
        end
      end
    end
  end

  // bank requests
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b] = 1'b0;
      bank_address[b] = 9'd0;
      for (int w = 0; w < 4; w++) begin
        bank_word[b][w] = granted[w] & chosen[w][b];
        bank_write[b] = bank_write[b] | bank_word[b][w];
        bank_address[b] = bank_address[b] | ({9{bank_word[b][w]}} & {page[w], row[w]});
      end
    end
  end

  // next window from the words behind the run and the words appended
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (OCCUPANCY_BITS'(j) < occupancy) begin
        candidate_slice[j] = (j < 4) ? window_slice[j % 4] : stored_slice[j % 4];
        candidate_select[j] = (j < 4) ? window_select[j % 4] : (N_SLICES'(1) << stored_slice[j % 4]);
        candidate_valid[j] = 1'b1;
      end else begin
        candidate_slice[j] = new_slice[3'(OCCUPANCY_BITS'(j) - occupancy)];
        candidate_select[j] = word_write ? (N_SLICES'(1) << new_slice[3'(OCCUPANCY_BITS'(j) - occupancy)]) : '0;
        candidate_valid[j] = word_write && new_valid[3'(OCCUPANCY_BITS'(j) - occupancy)];
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      window_slice_next[w] = '0;
      window_select_next[w] = '0;
      window_valid_next[w] = 1'b0;
      for (int count = 0; count < 5; count++) begin
        window_slice_next[w] = window_slice_next[w] | ({SLICE_BITS{remove[count]}} & candidate_slice[w + count]);
        window_select_next[w] = window_select_next[w] | ({N_SLICES{remove[count]}} & candidate_select[w + count]);
        window_valid_next[w] = window_valid_next[w] | (remove[count] & candidate_valid[w + count]);
      end
    end
  end

  // the window slices are also held one-hot, which keeps a decoder out of the loop
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 4'd0;
      window_select <= '0;
    end else begin
      window_valid <= window_valid_next;
      window_select <= window_select_next;
    end
  end

  // The slice numbers are not reset, since each is read only with its
  // window_valid bit. The one-hot copy is reset, because it opens the slice
  // table's clock gates.
  always_ff @(posedge clk_core) begin
    window_slice <= window_slice_next;
  end

  assign window_empty = !window_valid[0];

  // retirement record
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 4'd0;
      record_discard <= 4'd0;
      record_open <= 4'd0;
    end else begin
      record_valid <= in_run;
      record_discard <= in_run & discard;
      record_open <= in_run & opened;
    end
  end

  always_ff @(posedge clk_core) begin
    record_slice <= window_slice;
    record_page <= queue_entry;
    record_ports <= window_ports;
  end

  // hits of each port discarded, one cycle after the record
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      hit_discard_count <= 32'd0;
    end else begin
      for (int port = 0; port < 8; port++) begin
        logic [3:0] count;
        count = 4'd0;
        for (int w = 0; w < 4; w++) begin
          count = count + 4'(record_discard[w] && record_ports[w][2:0] == 3'(port));
          count = count + 4'(record_discard[w] && record_ports[w][5:3] == 3'(port));
        end
        hit_discard_count[4 * port +: 4] <= count;
      end
    end
  end

endmodule
