module drain_arbiter
  import drb_pkg::*;
#(
  parameter int N_SLICES = 16
) (
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic             link_up,
  input  logic             spill,
  output logic             accept_enable,
  output logic             release_pages,
  input  logic [3:0]       flush_done,
  output logic [4:0]       drain_slice,
  input  logic [3:0][12:0] count_value,
  output logic [3:0]       drain_start,
  input  logic [3:0]       word_valid,
  input  logic [3:0][63:0] word_data,
  input  logic [3:0]       word_half,
  input  logic [3:0]       word_last,
  output logic [3:0]       word_take,
  output logic             entry_valid,
  output logic [33:0]      entry,
  input  logic             entry_ready,
  input  logic             frame_toggle,
  output logic [2:0]       spill_state,
  output logic             spill_refused
);

  typedef enum logic [2:0] {
    IDLE = 3'd0,
    SPILL = 3'd1,
    FLUSH = 3'd2,
    DRAIN = 3'd3,
    RELEASE = 3'd4
  } state_t;

  typedef enum logic [2:0] {
    QUERY,
    HEADER,
    SELECT,
    STREAM,
    TRAILER,
    WAIT_ACK,
    DISCARD,
    RESTART
  } phase_t;

  state_t      state;
  phase_t      phase;
  logic        spill_synced;
  logic        spill_previous;
  logic        spill_rise;
  logic        spill_fall;
  logic        link_lost;
  logic        frame_toggle_synced;
  logic        frame_toggle_seen;
  logic [1:0]  frame_done_delay;
  logic        frame_done;
  logic [5:0]  acked_count;
  logic [1:0]  query_wait;
  logic [3:0]  pending;
  logic [1:0]  current_partition;
  logic [1:0]  first_pending;
  logic        second_half;
  logic [14:0] header_count;
  logic [3:0][12:0] count_hold;
  logic [14:0] count_sum;
  logic [3:0]  count_nonzero;
  logic        stage_free;
  logic [63:0] current_data;
  logic        current_valid;
  logic        current_half;
  logic        current_last;
  logic        stream_emit;
  logic        take;

  // synchronizers
  sync_2ff u_spill_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (spill),
    .q     (spill_synced)
  );

  sync_2ff u_frame_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (frame_toggle),
    .q     (frame_toggle_synced)
  );

  // a link reset clears the framer's toggle, and that edge can pass its synchronizer as early as link_up falls.
  // frame acknowledges are therefore delayed two cycles and counted only while link_up is still high.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      frame_toggle_seen <= 1'b0;
      frame_done_delay <= '0;
    end else begin
      frame_toggle_seen <= frame_toggle_synced;
      frame_done_delay <= {frame_done_delay[0], frame_toggle_synced ^ frame_toggle_seen};
    end
  end

  assign frame_done = frame_done_delay[1] & link_up;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      spill_previous <= 1'b0;
    end else begin
      spill_previous <= spill_synced;
    end
  end

  assign spill_rise = spill_synced & ~spill_previous;
  assign spill_fall = ~spill_synced & spill_previous;

  // slice counts, held first because they come from the far ends of the spine
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      count_hold <= '0;
    end else if (query_wait == 2'd1) begin
      count_hold <= count_value;
    end
  end

  always_comb begin
    count_sum = '0;
    for (int partition = 0; partition < 4; partition++) begin
      count_sum = count_sum + 15'(count_hold[partition]);
      count_nonzero[partition] = count_hold[partition] != '0;
    end
  end

  always_comb begin
    if (pending[0]) begin
      first_pending = 2'd0;
    end else if (pending[1]) begin
      first_pending = 2'd1;
    end else if (pending[2]) begin
      first_pending = 2'd2;
    end else begin
      first_pending = 2'd3;
    end
  end

  // current stream
  assign current_data = word_data[current_partition];
  assign current_valid = word_valid[current_partition];
  assign current_half = word_half[current_partition];
  assign current_last = word_last[current_partition];

  assign stage_free = ~entry_valid | entry_ready;
  assign link_lost = state == DRAIN && !link_up && phase != DISCARD && phase != RESTART;
  assign stream_emit = state == DRAIN && !link_lost && phase == STREAM && current_valid && stage_free;

  always_comb begin
    take = 1'b0;
    if (stream_emit) begin
      take = second_half || current_half;
    end else if (state == DRAIN && phase == DISCARD) begin
      take = current_valid;
    end
  end

  assign word_take = take ? 4'b0001 << current_partition : 4'b0000;

  assign spill_state = state;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      phase <= QUERY;
      accept_enable <= 1'b0;
      release_pages <= 1'b0;
      spill_refused <= 1'b0;
      drain_slice <= '0;
      acked_count <= '0;
      query_wait <= '0;
      pending <= '0;
      current_partition <= '0;
      second_half <= 1'b0;
      header_count <= '0;
      drain_start <= '0;
      entry_valid <= 1'b0;
      entry <= '0;
    end else begin
      drain_start <= '0;
      release_pages <= 1'b0;
      spill_refused <= spill_rise && state != IDLE;

      if (entry_ready) begin
        entry_valid <= 1'b0;
      end

      if (frame_done) begin
        acked_count <= acked_count + 6'd1;
      end

      case (state)
        IDLE: begin
          if (spill_rise) begin
            state <= SPILL;
            accept_enable <= 1'b1;
          end
        end

        SPILL: begin
          if (spill_fall) begin
            state <= FLUSH;
            accept_enable <= 1'b0;
          end
        end

        FLUSH: begin
          if (&flush_done) begin
            state <= DRAIN;
            phase <= QUERY;
            query_wait <= '0;
            drain_slice <= '0;
            acked_count <= '0;
          end
        end

        DRAIN: begin
          // a link reset drops the queued entry, but the partition read in progress must still run to its last word
          if (link_lost) begin
            entry_valid <= 1'b0;
            second_half <= 1'b0;
            phase <= phase == STREAM ? DISCARD : RESTART;
          end else begin
            case (phase)
              QUERY: begin
                query_wait <= query_wait + 2'd1;
                if (query_wait == 2'd2) begin
                  pending <= count_nonzero;
                  header_count <= count_sum;
                  phase <= HEADER;
                end
              end

              HEADER: begin
                if (stage_free) begin
                  entry_valid <= 1'b1;
                  entry <= header_entry(drain_slice, header_count);
                  phase <= SELECT;
                end
              end

              SELECT: begin
                if (pending == '0) begin
                  phase <= TRAILER;
                end else begin
                  pending[first_pending] <= 1'b0;
                  current_partition <= first_pending;
                  drain_start[first_pending] <= 1'b1;
                  phase <= STREAM;
                end
              end

              STREAM: begin
                if (stream_emit) begin
                  entry_valid <= 1'b1;
                  entry <= {KIND_HIT, second_half ? current_data[63:32] : current_data[31:0]};
                  second_half <= !second_half && !current_half;
                  if (take && current_last) begin
                    phase <= SELECT;
                  end
                end
              end

              TRAILER: begin
                if (stage_free) begin
                  entry_valid <= 1'b1;
                  entry <= {KIND_END, 32'd0};
                  if (drain_slice == 5'(N_SLICES - 1)) begin
                    phase <= WAIT_ACK;
                  end else begin
                    drain_slice <= drain_slice + 5'd1;
                    query_wait <= '0;
                    phase <= QUERY;
                  end
                end
              end

              WAIT_ACK: begin
                if (acked_count == 6'(N_SLICES)) begin
                  state <= RELEASE;
                  release_pages <= 1'b1;
                end
              end

              DISCARD: begin
                if (take && current_last) begin
                  phase <= RESTART;
                end
              end

              RESTART: begin
                if (link_up) begin
                  query_wait <= '0;
                  if (acked_count == 6'(N_SLICES)) begin
                    phase <= WAIT_ACK;
                  end else begin
                    drain_slice <= acked_count[4:0];
                    phase <= QUERY;
                  end
                end
              end
            endcase
          end
        end

        RELEASE: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
