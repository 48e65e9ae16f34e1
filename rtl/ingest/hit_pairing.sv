module hit_pairing #(
  parameter  int N_SLICES = 16,
  localparam int SLICE_BITS = $clog2(N_SLICES),
  localparam int DEPTH = N_SLICES / 2 + 8,
  localparam int OCCUPANCY_BITS = $clog2(DEPTH + 1)
) (
  input  logic                                clk_core,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                release_all,
  input  logic [7:0]                          head_valid,
  input  logic [7:0][31:0]                    head_hit,
  input  logic [7:0][SLICE_BITS-1:0]          head_slice,
  output logic [7:0]                          head_take,
  input  logic [OCCUPANCY_BITS-1:0]           occupancy,
  output logic                                word_write,
  output logic [7:0]                          word_valid,
  output logic [7:0][63:0]                    word_data,
  output logic [7:0][SLICE_BITS-1:0]          word_slice,
  output logic [7:0][5:0]                     word_ports,
  input  logic [7:0]                          accept_strobe,
  input  logic [7:0][SLICE_BITS-1:0]          accept_slice,
  input  logic [3:0]                          record_valid,
  input  logic [3:0][SLICE_BITS-1:0]          record_slice,
  input  logic [N_SLICES-1:0][5:0]            open_rows,
  output logic [N_SLICES-1:0][2:0]            need_flags,
  input  logic [4:0]                          count_slice,
  output logic                                count_waiting,
  input  logic [4:0]                          drain_slice,
  output logic                                drain_waiting,
  output logic [31:0]                         drain_waiting_hit,
  output logic                                idle
);

  logic [7:0][7:0]                 same_slice;
  logic [7:0][2:0]                 rank;
  logic [7:0][7:0]                 previous;
  logic [7:0]                      last;
  logic [7:0][N_SLICES-1:0]        head_select;

  logic [7:0]                      p1_valid;
  logic [7:0][31:0]                p1_hit;
  logic [7:0][SLICE_BITS-1:0]      p1_slice;
  logic [7:0][N_SLICES-1:0]        p1_select;
  logic [7:0][2:0]                 p1_rank;
  logic [7:0][7:0]                 p1_previous;
  logic [7:0]                      p1_last;

  logic [N_SLICES-1:0]             waiting_valid;
  logic [N_SLICES-1:0][31:0]       waiting_hit;
  logic [N_SLICES-1:0][2:0]        waiting_port;

  logic [7:0][N_SLICES-1:0]        p1_decoded;
  logic [7:0]                      head_waiting;
  logic [7:0]                      second;
  logic [7:0]                      from_waiting;
  logic [7:0]                      leftover;
  logic [3:0]                      word_count;
  logic                            advance;
  logic [OCCUPANCY_BITS-1:0]       room;

  logic [N_SLICES-1:0]             slice_present;
  logic [N_SLICES-1:0]             slice_leftover;
  logic [N_SLICES-1:0][31:0]       leftover_hit;
  logic [N_SLICES-1:0][2:0]        leftover_port;

  logic [N_SLICES-1:0][7:0]        in_flight;
  logic [7:0][N_SLICES-1:0]        accept_select;
  logic [3:0][N_SLICES-1:0]        retire_select;

  // P1: slice equality and rank among the heads, and the slices one-hot for P2
  always_comb begin
    for (int p = 0; p < 8; p++)
      for (int q = 0; q < 8; q++)
        same_slice[p][q] = (p != q) && head_valid[p] && head_valid[q] && (head_slice[p] == head_slice[q]);
    for (int p = 0; p < 8; p++) begin
      head_select[p] = head_valid[p] ? (N_SLICES'(1) << head_slice[p]) : '0;
      rank[p] = 3'd0;
      previous[p] = 8'd0;
      last[p] = 1'b1;
      for (int q = 0; q < 8; q++) begin
        if (q < p && same_slice[p][q]) begin
          rank[p] = rank[p] + 3'd1;
          previous[p] = 8'd1 << q;
        end
        if (q > p && same_slice[p][q])
          last[p] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n)
      p1_valid <= 8'd0;
    else if (advance)
      p1_valid <= head_valid;
  end

  always_ff @(posedge clk_core) begin
    if (advance) begin
      p1_hit <= head_hit;
      p1_slice <= head_slice;
      p1_select <= head_select;
      p1_rank <= rank;
      p1_previous <= previous;
      p1_last <= last;
    end
  end

  // P2: a head completes a word when its rank and the waiting flag differ in parity
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      p1_decoded[p] = p1_select[p] & {N_SLICES{p1_valid[p]}};
      head_waiting[p] = |(p1_decoded[p] & waiting_valid);
      second[p] = p1_valid[p] && (p1_rank[p][0] != head_waiting[p]);
      from_waiting[p] = second[p] && (p1_rank[p] == 3'd0);
      leftover[p] = p1_valid[p] && p1_last[p] && !second[p];
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic [31:0] partner_hit;
      logic [2:0]  partner_port;
      partner_hit = 32'd0;
      partner_port = 3'd0;
      for (int q = 0; q < p; q++) begin
        partner_hit = partner_hit | ({32{p1_previous[p][q]}} & p1_hit[q]);
        partner_port = partner_port | ({3{p1_previous[p][q]}} & 3'(q));
      end
      if (from_waiting[p]) begin
        partner_hit = waiting_hit[p1_slice[p]];
        partner_port = waiting_port[p1_slice[p]];
      end
      word_valid[p] = second[p];
      word_data[p] = {p1_hit[p], partner_hit};
      word_slice[p] = p1_slice[p];
      word_ports[p] = {3'(p), partner_port};
    end
  end

  always_comb begin
    word_count = 4'd0;
    for (int p = 0; p < 8; p++)
      word_count = word_count + 4'(second[p]);
  end

  // the buffer count still includes the words granted in this cycle
  assign room = OCCUPANCY_BITS'(DEPTH) - occupancy;
  assign advance = (room >= OCCUPANCY_BITS'(8)) || ({1'b0, room} >= (OCCUPANCY_BITS + 1)'(word_count));
  assign word_write = advance;
  assign head_take = head_valid & {8{advance}};
  assign idle = p1_valid == 8'd0;

  // waiting registers
  always_comb begin
    for (int s = 0; s < N_SLICES; s++) begin
      slice_present[s] = 1'b0;
      slice_leftover[s] = 1'b0;
      leftover_hit[s] = 32'd0;
      leftover_port[s] = 3'd0;
      for (int p = 0; p < 8; p++) begin
        slice_present[s] = slice_present[s] | p1_decoded[p][s];
        slice_leftover[s] = slice_leftover[s] | (leftover[p] & p1_decoded[p][s]);
        leftover_hit[s] = leftover_hit[s] | ({32{leftover[p] & p1_decoded[p][s]}} & p1_hit[p]);
        leftover_port[s] = leftover_port[s] | ({3{leftover[p] & p1_decoded[p][s]}} & 3'(p));
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n)
      waiting_valid <= '0;
    else if (release_all)
      waiting_valid <= '0;
    else if (advance)
      waiting_valid <= (waiting_valid & ~slice_present) | slice_leftover;
  end

  for (genvar slice = 0; slice < N_SLICES; slice++) begin : g_waiting
    logic        waiting_clk;
    logic [31:0] hit;
    logic [2:0]  port;

    clock_gate u_clock_gate (
      .clk         (clk_core),
      .enable      (advance && slice_leftover[slice]),
      .test_enable (scan_en),
      .gated_clk   (waiting_clk)
    );

    always_ff @(posedge waiting_clk) begin
      hit <= leftover_hit[slice];
      port <= leftover_port[slice];
    end

    assign waiting_hit[slice] = hit;
    assign waiting_port[slice] = port;
  end

  // hits in flight of each slice, waiting hits included
  always_comb begin
    for (int p = 0; p < 8; p++)
      accept_select[p] = accept_strobe[p] ? (N_SLICES'(1) << accept_slice[p]) : '0;
    for (int w = 0; w < 4; w++)
      retire_select[w] = record_valid[w] ? (N_SLICES'(1) << record_slice[w]) : '0;
  end

  for (genvar slice = 0; slice < N_SLICES; slice++) begin : g_in_flight
    logic [3:0]        accepted;
    logic [2:0]        retired;
    logic [7:0]        next;
    logic signed [7:0] beyond;

    always_comb begin
      accepted = 4'd0;
      for (int p = 0; p < 8; p++)
        accepted = accepted + 4'(accept_select[p][slice]);
      retired = 3'd0;
      for (int w = 0; w < 4; w++)
        retired = retired + 3'(retire_select[w][slice]);
    end

    assign next = in_flight[slice] + 8'(accepted) - {4'd0, retired, 1'b0};

    // words in flight beyond the rows left in the open pages
    assign beyond = $signed({1'b0, next[7:1]}) - $signed({2'b00, open_rows[slice]});

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        in_flight[slice] <= 8'd0;
        need_flags[slice] <= 3'd0;
      end else if (release_all) begin
        in_flight[slice] <= 8'd0;
        need_flags[slice] <= 3'd0;
      end else begin
        in_flight[slice] <= next;
        need_flags[slice] <= {beyond >= 8'sd41, beyond >= 8'sd9, beyond >= 8'sd1};
      end
    end
  end

  // drain and count reads
  assign count_waiting = ({1'b0, count_slice} < 6'(N_SLICES)) && waiting_valid[count_slice[SLICE_BITS-1:0]];
  assign drain_waiting = waiting_valid[drain_slice[SLICE_BITS-1:0]];
  assign drain_waiting_hit = waiting_hit[drain_slice[SLICE_BITS-1:0]];

endmodule
