module bank_allocator #(
  parameter  int N_SLICES = 16,
  localparam int SLICE_BITS = $clog2(N_SLICES)
) (
  input  logic                                clk_core,
  input  logic                                rst_n,
  input  logic [7:0]                          head_valid,
  input  logic [7:0][SLICE_BITS-1:0]          head_slice,
  input  logic [N_SLICES-1:0]                 slice_valid,
  input  logic [N_SLICES-1:0][5:0]            slice_position,
  input  logic [N_SLICES-1:0][5:0]            slice_tail_page,
  input  logic                                prefetch_valid,
  input  logic [5:0]                          prefetch_page,
  input  logic                                pages_exhausted,
  output logic [7:0]                          head_take,
  output logic [7:0]                          hit_discard,
  output logic [7:0][7:0]                     slot_select,
  output logic [3:0]                          bank_write,
  output logic [3:0][1:0]                     lane_write,
  output logic [3:0][8:0]                     bank_address,
  output logic [N_SLICES-1:0]                 update_a,
  output logic [N_SLICES-1:0]                 update_b,
  output logic [5:0]                          new_position_a,
  output logic [5:0]                          new_position_b,
  output logic                                new_page_a,
  output logic                                new_page_b,
  output logic                                page_taken,
  output logic                                link_write,
  output logic [5:0]                          link_page
);

  logic [7:0]                 priority_mask;
  logic [7:0][7:0]            same_slice;
  logic [7:0][N_SLICES-1:0]   head_decoded;

  logic [7:0]                 first_a;
  logic [7:0]                 match_a;
  logic [N_SLICES-1:0]        slice_a;
  logic                       valid_a;
  logic [5:0]                 position_a;
  logic [5:0]                 tail_page_a;
  logic [7:0][2:0]            rank_a;
  logic [3:0]                 count_a;

  logic [7:0]                 first_b;
  logic [7:0]                 match_b;
  logic [N_SLICES-1:0]        slice_b;
  logic                       valid_b;
  logic [5:0]                 position_b;
  logic [5:0]                 tail_page_b;
  logic [7:0][2:0]            rank_b;
  logic [3:0]                 count_b;

  logic                       need_a;
  logic [5:0]                 start_a;
  logic [3:0]                 capacity_a;
  logic [3:0]                 served_a;
  logic                       discard_a;
  logic [6:0]                 end_a;
  logic [2:0]                 words_a;

  logic                       need_b;
  logic [5:0]                 start_b;
  logic [3:0]                 bank_slots_b;
  logic [1:0]                 distance_b;
  logic                       page_allowed_b;
  logic [3:0]                 capacity_b;
  logic [3:0]                 served_b;
  logic                       discard_b;
  logic [6:0]                 end_b;
  logic [2:0]                 words_b;

  logic [7:0]                 store_a;
  logic [7:0]                 store_b;
  logic [7:0][2:0]            slot;

  logic [7:0]                 head_discard;

  function automatic logic [7:0] first_request(logic [7:0] request, logic [7:0] mask);
    logic [7:0] masked;
    logic [7:0] candidates;
    logic [7:0] chosen;
    logic       seen;
    masked = request & mask;
    candidates = (masked != 8'd0) ? masked : request;
    seen = 1'b0;
    for (int port = 0; port < 8; port++) begin
      chosen[port] = candidates[port] && !seen;
      seen = seen || candidates[port];
    end
    return chosen;
  endfunction

  function automatic logic [3:0] minimum(logic [3:0] left, logic [3:0] right);
    return (left < right) ? left : right;
  endfunction

  // head comparisons, independent of the choice
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      for (int p = 0; p < 8; p++)
        same_slice[q][p] = head_slice[q] == head_slice[p];
      for (int s = 0; s < N_SLICES; s++)
        head_decoded[q][s] = head_slice[q] == SLICE_BITS'(s);
    end
  end

  // slice a from the first head at or after the priority mask
  always_comb begin
    first_a = first_request(head_valid, priority_mask);
    for (int p = 0; p < 8; p++) begin
      match_a[p] = 1'b0;
      for (int q = 0; q < 8; q++)
        match_a[p] = match_a[p] || (first_a[q] && same_slice[q][p]);
      match_a[p] = match_a[p] && head_valid[p];
    end
    for (int s = 0; s < N_SLICES; s++) begin
      slice_a[s] = 1'b0;
      for (int q = 0; q < 8; q++)
        slice_a[s] = slice_a[s] || (first_a[q] && head_decoded[q][s]);
    end
  end

  // slice b from the next head of another slice
  always_comb begin
    first_b = first_request(head_valid & ~match_a, priority_mask);
    for (int p = 0; p < 8; p++) begin
      match_b[p] = 1'b0;
      for (int q = 0; q < 8; q++)
        match_b[p] = match_b[p] || (first_b[q] && same_slice[q][p]);
      match_b[p] = match_b[p] && head_valid[p];
    end
    for (int s = 0; s < N_SLICES; s++) begin
      slice_b[s] = 1'b0;
      for (int q = 0; q < 8; q++)
        slice_b[s] = slice_b[s] || (first_b[q] && head_decoded[q][s]);
    end
  end

  // slice table lookup
  always_comb begin
    valid_a = 1'b0;
    position_a = 6'd0;
    tail_page_a = 6'd0;
    valid_b = 1'b0;
    position_b = 6'd0;
    tail_page_b = 6'd0;
    for (int s = 0; s < N_SLICES; s++) begin
      valid_a = valid_a | (slice_a[s] & slice_valid[s]);
      position_a = position_a | ({6{slice_a[s]}} & slice_position[s]);
      tail_page_a = tail_page_a | ({6{slice_a[s]}} & slice_tail_page[s]);
      valid_b = valid_b | (slice_b[s] & slice_valid[s]);
      position_b = position_b | ({6{slice_b[s]}} & slice_position[s]);
      tail_page_b = tail_page_b | ({6{slice_b[s]}} & slice_tail_page[s]);
    end
  end

  // ranks in fixed port order
  always_comb begin
    count_a = 4'd0;
    count_b = 4'd0;
    for (int p = 0; p < 8; p++) begin
      rank_a[p] = count_a[2:0];
      rank_b[p] = count_b[2:0];
      count_a = count_a + {3'd0, match_a[p]};
      count_b = count_b + {3'd0, match_b[p]};
    end
  end

  // run of slice a
  always_comb begin
    need_a = !valid_a || position_a == 6'd0;
    start_a = need_a ? 6'd0 : position_a;
    discard_a = need_a && pages_exhausted;
    if (need_a)
      capacity_a = prefetch_valid ? 4'd8 : 4'd0;
    else if (prefetch_valid || start_a < 6'd56)
      capacity_a = 4'd8 - {3'd0, start_a[0]};
    else
      capacity_a = 4'(7'd64 - {1'b0, start_a});
    served_a = minimum(count_a, capacity_a);
    end_a = {1'b0, start_a} + {3'd0, served_a};
    new_page_a = (served_a != 4'd0) && (need_a || end_a > 7'd64);
    new_position_a = end_a[5:0];
    words_a = (served_a == 4'd0) ? 3'd0 : 3'(({3'd0, served_a} + {6'd0, start_a[0]} + 7'd1) >> 1);
  end

  // run of slice b on the banks that a left free
  always_comb begin
    need_b = !valid_b || position_b == 6'd0;
    start_b = need_b ? 6'd0 : position_b;
    discard_b = need_b && pages_exhausted;
    distance_b = start_b[2:1] - start_a[2:1];
    if (words_a == 3'd0)
      bank_slots_b = 4'd8 - {3'd0, start_b[0]};
    else if ({1'b0, distance_b} >= words_a)
      bank_slots_b = {3'd4 - {1'b0, distance_b}, 1'b0} - {3'd0, start_b[0]};
    else
      bank_slots_b = 4'd0;
    page_allowed_b = prefetch_valid && !new_page_a;
    if (need_b)
      capacity_b = page_allowed_b ? bank_slots_b : 4'd0;
    else if (page_allowed_b || start_b < 6'd56)
      capacity_b = bank_slots_b;
    else
      capacity_b = minimum(bank_slots_b, 4'(7'd64 - {1'b0, start_b}));
    served_b = minimum(count_b, capacity_b);
    end_b = {1'b0, start_b} + {3'd0, served_b};
    new_page_b = (served_b != 4'd0) && (need_b || end_b > 7'd64);
    new_position_b = end_b[5:0];
    words_b = (served_b == 4'd0) ? 3'd0 : 3'(({3'd0, served_b} + {6'd0, start_b[0]} + 7'd1) >> 1);
  end

  // grants and slots
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      store_a[p] = match_a[p] && ({1'b0, rank_a[p]} < capacity_a);
      store_b[p] = match_b[p] && ({1'b0, rank_b[p]} < capacity_b);
      head_discard[p] = (match_a[p] && discard_a) || (match_b[p] && discard_b);
      slot[p] = match_a[p] ? start_a[2:0] + rank_a[p] : start_b[2:0] + rank_b[p];
    end
    head_take = store_a | store_b | head_discard;
    for (int position = 0; position < 8; position++)
      for (int p = 0; p < 8; p++)
        slot_select[position][p] = (store_a[p] || store_b[p]) && slot[p] == 3'(position);
  end

  // bank addresses and lane masks
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] offset_a;
      logic [1:0] offset_b;
      logic [5:0] word_a;
      logic [5:0] word_b;
      logic [5:0] page_a;
      logic [5:0] page_b;
      logic       used_a;
      logic       used_b;
      offset_a = 2'(bank) - start_a[2:1];
      offset_b = 2'(bank) - start_b[2:1];
      used_a = {1'b0, offset_a} < words_a;
      used_b = {1'b0, offset_b} < words_b;
      word_a = {1'b0, start_a[5:1]} + {4'd0, offset_a};
      word_b = {1'b0, start_b[5:1]} + {4'd0, offset_b};
      page_a = (need_a || word_a[5]) ? prefetch_page : tail_page_a;
      page_b = (need_b || word_b[5]) ? prefetch_page : tail_page_b;
      bank_write[bank] = used_a || used_b;
      bank_address[bank] = used_a ? {page_a, word_a[4:2]} : {page_b, word_b[4:2]};
      for (int lane = 0; lane < 2; lane++) begin
        logic [2:0] relative_a;
        logic [2:0] relative_b;
        relative_a = 3'(2 * bank + lane) - start_a[2:0];
        relative_b = 3'(2 * bank + lane) - start_b[2:0];
        lane_write[bank][lane] = ({1'b0, relative_a} < served_a) || ({1'b0, relative_b} < served_b);
      end
    end
  end

  // slice table and page updates
  assign update_a = slice_a & {N_SLICES{served_a != 4'd0}};
  assign update_b = slice_b & {N_SLICES{served_b != 4'd0}};
  assign page_taken = new_page_a || new_page_b;
  assign link_write = (new_page_a && valid_a) || (new_page_b && valid_b);
  assign link_page = (new_page_a && valid_a) ? tail_page_a : tail_page_b;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      priority_mask <= 8'hff;
      hit_discard <= 8'd0;
    end else begin
      priority_mask <= (priority_mask == 8'h80) ? 8'hff : {priority_mask[6:0], 1'b0};
      hit_discard <= head_discard;
    end
  end

endmodule
