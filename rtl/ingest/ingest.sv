`ifndef DRB_N_SLICES
`define DRB_N_SLICES 16
`endif

module ingest #(
  parameter  int N_SLICES = `DRB_N_SLICES,
  localparam int SLICE_BITS = $clog2(N_SLICES),
  localparam int DEPTH = N_SLICES / 2 + 8,
  localparam int OCCUPANCY_BITS = $clog2(DEPTH + 1),
  localparam int SLICE_GROUPS = N_SLICES / 4
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic [7:0]   hit_valid,
  output logic [7:0]   hit_ready,
  input  logic [319:0] hit_data,
  input  logic         accept_enable,
  output logic         flush_done,
  output logic         below_reserve,
  output logic [7:0]   hit_accept,
  output logic [31:0]  hit_discard_count,
  input  logic [4:0]   count_slice,
  output logic [12:0]  count_value,
  input  logic         drain_start,
  input  logic [4:0]   drain_slice,
  output logic [63:0]  drain_data,
  output logic         drain_valid,
  output logic         drain_half,
  output logic         drain_last,
  input  logic         drain_ready,
  input  logic         release_pages,
  input  logic         cfg_write,
  input  logic [4:0]   cfg_addr,
  input  logic [15:0]  cfg_wdata,
  output logic [15:0]  cfg_rdata,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic [3:0]                      lane_rst_n;
  logic                            pairing_rst_n;
  logic                            allocator_rst_n;
  logic                            curve_rst_n;
  logic [SLICE_GROUPS-1:0]         slice_rst_n;

  logic [9:0][15:0]                slope;
  logic [9:0][15:0]                intercept;
  logic [19:0]                     table_write;
  logic                            memory_room;

  logic [7:0]                      skid_valid;
  logic [7:0][39:0]                skid_data;
  logic [7:0]                      skid_take;
  logic [7:0][SLICE_BITS-1:0]      accept_slice;
  logic [7:0][1:0]                 stage_count;
  logic [7:0]                      compressed_valid;
  logic [7:0][31:0]                compressed_hit;
  logic [7:0][SLICE_BITS-1:0]      compressed_slice;
  logic [7:0]                      credit;
  logic [7:0]                      fifo_empty;
  logic [7:0]                      head_valid;
  logic [7:0][31:0]                head_hit;
  logic [7:0][SLICE_BITS-1:0]      head_slice;
  logic [7:0]                      head_take;

  logic                            word_write;
  logic [7:0]                      word_valid;
  logic [7:0][63:0]                word_data;
  logic [7:0][SLICE_BITS-1:0]      word_slice;
  logic [7:0][5:0]                 word_ports;
  logic [N_SLICES-1:0][5:0]        open_rows;
  logic [N_SLICES-1:0][2:0]        need_flags;
  logic                            count_waiting;
  logic                            drain_waiting;
  logic [31:0]                     drain_waiting_hit;
  logic                            pairing_idle;

  logic [OCCUPANCY_BITS-1:0]       occupancy;
  logic [7:0]                      new_valid;
  logic [7:0][SLICE_BITS-1:0]      new_slice;
  logic [3:0][SLICE_BITS-1:0]      stored_slice;
  logic [1:0]                      window_turn;
  logic [3:0][63:0]                column_data;
  logic [3:0][5:0]                 window_ports;
  logic [4:0]                      remove;
  logic                            window_empty;

  logic [N_SLICES-1:0]             p_valid;
  logic [N_SLICES-1:0][5:0]        p_page;
  logic [N_SLICES-1:0][3:0][7:0]   p_fill;
  logic [N_SLICES-1:0]             q_valid;
  logic [N_SLICES-1:0][5:0]        q_page;
  logic [N_SLICES-1:0][3:0][7:0]   q_fill;
  logic [N_SLICES-1:0]             slice_touch;
  logic [N_SLICES-1:0][3:0]        p_advance;
  logic [N_SLICES-1:0][3:0]        q_advance;
  logic [N_SLICES-1:0]             page_open;
  logic [N_SLICES-1:0][5:0]        open_page;
  logic [7:0][5:0]                 queue_page;
  logic [7:0]                      queue_valid;
  logic                            map_empty;
  logic [4:0]                      queue_take;

  logic [3:0]                      record_valid;
  logic [3:0]                      record_open;
  logic [3:0][SLICE_BITS-1:0]      record_slice;
  logic [3:0][5:0]                 record_page;
  logic [3:0]                      link_write;
  logic [3:0][5:0]                 link_from;
  logic [3:0][5:0]                 link_to;
  logic [6:0]                      free_pages;
  logic [2:0]                      pages_opened;

  logic [3:0]                      bank_write;
  logic [3:0][8:0]                 bank_address;
  logic [3:0][3:0]                 bank_word;
  logic [3:0][63:0]                bank_data;
  logic [3:0]                      write_pending;
  logic [3:0]                      bank_read;
  logic [8:0]                      read_address;
  logic [3:0][63:0]                read_data;

  logic [4:0]                      read_slice;
  logic [5:0]                      drain_head_page;
  logic [6:0]                      drain_closed_pages;
  logic                            drain_p_valid;
  logic [5:0]                      drain_p_page;
  logic [3:0][7:0]                 drain_p_fill;
  logic                            drain_q_valid;
  logic [5:0]                      drain_q_page;
  logic [3:0][7:0]                 drain_q_fill;
  logic [5:0]                      chain_page;
  logic [5:0]                      chain_next;
  logic                            pipeline_idle;

  // Local reset registers. Only these take rst_n, and their groups are
  // sized by reset load count rather than by place.
  reset_local u_reset_lanes01 (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .rst_local_n (lane_rst_n[0])
  );

  reset_local u_reset_lanes23 (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .rst_local_n (lane_rst_n[1])
  );

  reset_local u_reset_lanes45 (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .rst_local_n (lane_rst_n[2])
  );

  reset_local u_reset_lanes67 (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .rst_local_n (lane_rst_n[3])
  );

  reset_local u_reset_pairing (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .rst_local_n (pairing_rst_n)
  );

  reset_local u_reset_allocator (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .rst_local_n (allocator_rst_n)
  );

  reset_local u_reset_curve (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .rst_local_n (curve_rst_n)
  );

  for (genvar group = 0; group < SLICE_GROUPS; group++) begin : g_reset_slices
    reset_local u_reset (
      .clk         (clk_core),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .rst_local_n (slice_rst_n[group])
    );
  end

  // port lanes
  for (genvar port = 0; port < 8; port++) begin : g_port
    hit_port #(.N_SLICES(N_SLICES)) u_hit_port (
      .clk_core      (clk_core),
      .rst_n         (lane_rst_n[port / 2]),
      .scan_en       (scan_en),
      .hit_valid     (hit_valid[port]),
      .hit_ready     (hit_ready[port]),
      .hit_data      (hit_data[40 * port +: 40]),
      .accept_enable (accept_enable),
      .memory_room   (memory_room),
      .hit_accept    (hit_accept[port]),
      .accept_slice  (accept_slice[port]),
      .out_valid     (skid_valid[port]),
      .out_data      (skid_data[port]),
      .out_take      (skid_take[port])
    );

    assign skid_take[port] = skid_valid[port] && credit[port];

    compressor #(.N_SLICES(N_SLICES)) u_compressor (
      .clk_core    (clk_core),
      .rst_n       (lane_rst_n[port / 2]),
      .in_valid    (skid_take[port]),
      .in_data     (skid_data[port]),
      .slope       (slope),
      .intercept   (intercept),
      .stage_count (stage_count[port]),
      .out_valid   (compressed_valid[port]),
      .out_hit     (compressed_hit[port]),
      .out_slice   (compressed_slice[port])
    );

    port_fifo #(.N_SLICES(N_SLICES)) u_port_fifo (
      .clk_core       (clk_core),
      .rst_n          (lane_rst_n[port / 2]),
      .scan_en        (scan_en),
      .in_valid       (compressed_valid[port]),
      .in_hit         (compressed_hit[port]),
      .in_slice       (compressed_slice[port]),
      .pipeline_count (stage_count[port]),
      .take           (head_take[port]),
      .head_valid     (head_valid[port]),
      .head_hit       (head_hit[port]),
      .head_slice     (head_slice[port]),
      .credit         (credit[port]),
      .empty          (fifo_empty[port])
    );
  end

  curve_table u_curve_table (
    .clk_core    (clk_core),
    .rst_n       (curve_rst_n),
    .scan_en     (scan_en),
    .entry_write (table_write),
    .write_data  (cfg_wdata),
    .slope       (slope),
    .intercept   (intercept)
  );

  // pairing and word buffer, beside the lanes
  hit_pairing #(.N_SLICES(N_SLICES)) u_hit_pairing (
    .clk_core          (clk_core),
    .rst_n             (pairing_rst_n),
    .scan_en           (scan_en),
    .release_all       (release_pages),
    .head_valid        (head_valid),
    .head_hit          (head_hit),
    .head_slice        (head_slice),
    .head_take         (head_take),
    .occupancy         (occupancy),
    .word_write        (word_write),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_slice        (word_slice),
    .word_ports        (word_ports),
    .accept_strobe     (hit_accept),
    .accept_slice      (accept_slice),
    .record_valid      (record_valid),
    .record_slice      (record_slice),
    .open_rows         (open_rows),
    .need_flags        (need_flags),
    .count_slice       (count_slice),
    .count_waiting     (count_waiting),
    .drain_slice       (read_slice),
    .drain_waiting     (drain_waiting),
    .drain_waiting_hit (drain_waiting_hit),
    .idle              (pairing_idle)
  );

  word_buffer #(.N_SLICES(N_SLICES)) u_word_buffer (
    .clk_core     (clk_core),
    .rst_n        (allocator_rst_n),
    .scan_en      (scan_en),
    .word_write   (word_write),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_slice   (word_slice),
    .word_ports   (word_ports),
    .remove       (remove),
    .occupancy    (occupancy),
    .new_valid    (new_valid),
    .new_slice    (new_slice),
    .stored_slice (stored_slice),
    .window_turn  (window_turn),
    .column_data  (column_data),
    .window_ports (window_ports)
  );

  // allocation loop
  bank_allocator #(.N_SLICES(N_SLICES)) u_bank_allocator (
    .clk_core          (clk_core),
    .rst_n             (allocator_rst_n),
    .occupancy         (occupancy),
    .word_write        (word_write),
    .new_valid         (new_valid),
    .new_slice         (new_slice),
    .stored_slice      (stored_slice),
    .window_ports      (window_ports),
    .remove            (remove),
    .window_empty      (window_empty),
    .p_valid           (p_valid),
    .p_page            (p_page),
    .p_fill            (p_fill),
    .q_valid           (q_valid),
    .q_page            (q_page),
    .q_fill            (q_fill),
    .slice_touch       (slice_touch),
    .p_advance         (p_advance),
    .q_advance         (q_advance),
    .page_open         (page_open),
    .open_page         (open_page),
    .queue_page        (queue_page),
    .queue_valid       (queue_valid),
    .map_empty         (map_empty),
    .queue_take        (queue_take),
    .bank_write        (bank_write),
    .bank_address      (bank_address),
    .bank_word         (bank_word),
    .record_valid      (record_valid),
    .record_open       (record_open),
    .record_slice      (record_slice),
    .record_page       (record_page),
    .hit_discard_count (hit_discard_count)
  );

  slice_table #(.N_SLICES(N_SLICES)) u_slice_table (
    .clk_core           (clk_core),
    .rst_n              (slice_rst_n),
    .scan_en            (scan_en),
    .release_all        (release_pages),
    .p_valid            (p_valid),
    .p_page             (p_page),
    .p_fill             (p_fill),
    .q_valid            (q_valid),
    .q_page             (q_page),
    .q_fill             (q_fill),
    .slice_touch        (slice_touch),
    .p_advance          (p_advance),
    .q_advance          (q_advance),
    .page_open          (page_open),
    .open_page          (open_page),
    .record_open        (record_open),
    .record_slice       (record_slice),
    .record_page        (record_page),
    .link_write         (link_write),
    .link_from          (link_from),
    .link_to            (link_to),
    .open_rows          (open_rows),
    .count_slice        (count_slice),
    .count_waiting      (count_waiting),
    .count_value        (count_value),
    .drain_slice        (read_slice),
    .drain_head_page    (drain_head_page),
    .drain_closed_pages (drain_closed_pages),
    .drain_p_valid      (drain_p_valid),
    .drain_p_page       (drain_p_page),
    .drain_p_fill       (drain_p_fill),
    .drain_q_valid      (drain_q_valid),
    .drain_q_page       (drain_q_page),
    .drain_q_fill       (drain_q_fill)
  );

  page_allocator u_page_allocator (
    .clk_core     (clk_core),
    .rst_n        (allocator_rst_n),
    .scan_en      (scan_en),
    .release_all  (release_pages),
    .queue_page   (queue_page),
    .queue_valid  (queue_valid),
    .map_empty    (map_empty),
    .queue_take   (queue_take),
    .record_open  (record_open),
    .link_write   (link_write),
    .link_from    (link_from),
    .link_to      (link_to),
    .free_pages   (free_pages),
    .pages_opened (pages_opened),
    .chain_page   (chain_page),
    .chain_next   (chain_next)
  );

  // memory
  write_crossbar u_write_crossbar (
    .window_turn (window_turn),
    .column_data (column_data),
    .bank_word   (bank_word),
    .bank_data   (bank_data)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    bank_port u_bank_port (
      .clk_core      (clk_core),
      .rst_n         (allocator_rst_n),
      .scan_en       (scan_en),
      .write         (bank_write[bank]),
      .write_address (bank_address[bank]),
      .write_data    (bank_data[bank]),
      .read          (bank_read[bank]),
      .read_address  (read_address),
      .read_data     (read_data[bank]),
      .write_pending (write_pending[bank])
    );
  end

  drain_reader u_drain_reader (
    .clk_core      (clk_core),
    .rst_n         (allocator_rst_n),
    .drain_start   (drain_start),
    .drain_slice   (drain_slice),
    .read_slice    (read_slice),
    .drain_ready   (drain_ready),
    .drain_data    (drain_data),
    .drain_valid   (drain_valid),
    .drain_half    (drain_half),
    .drain_last    (drain_last),
    .head_page     (drain_head_page),
    .closed_pages  (drain_closed_pages),
    .p_valid       (drain_p_valid),
    .p_page        (drain_p_page),
    .p_fill        (drain_p_fill),
    .q_valid       (drain_q_valid),
    .q_page        (drain_q_page),
    .q_fill        (drain_q_fill),
    .waiting_valid (drain_waiting),
    .waiting_hit   (drain_waiting_hit),
    .chain_page    (chain_page),
    .chain_next    (chain_next),
    .bank_read     (bank_read),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // status and configuration
  assign pipeline_idle = (hit_ready == 8'd0) && (skid_valid == 8'd0) && (stage_count == '0) && (fifo_empty == 8'hff)
    && pairing_idle && (occupancy == '0) && window_empty && (record_valid == 4'd0) && (write_pending == 4'd0);

  partition_regs #(.N_SLICES(N_SLICES)) u_partition_regs (
    .clk_core      (clk_core),
    .rst_n         (curve_rst_n),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata),
    .table_write   (table_write),
    .slope         (slope),
    .intercept     (intercept),
    .free_pages    (free_pages),
    .pages_opened  (pages_opened),
    .need_flags    (need_flags),
    .memory_room   (memory_room),
    .below_reserve (below_reserve),
    .accept_enable (accept_enable),
    .pipeline_idle (pipeline_idle),
    .flush_done    (flush_done)
  );

  assign scan_out = 8'd0;

endmodule
