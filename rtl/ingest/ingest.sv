`ifndef DRB_N_SLICES
`define DRB_N_SLICES 16
`endif

module ingest #(
  parameter  int N_SLICES = `DRB_N_SLICES,
  localparam int SLICE_BITS = $clog2(N_SLICES)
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
  output logic [7:0]   hit_discard,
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

  logic [9:0][15:0]           slope;
  logic [9:0][15:0]           intercept;
  logic [19:0]                table_write;
  logic                       memory_room;

  logic [7:0]                 skid_valid;
  logic [7:0][39:0]           skid_data;
  logic [7:0]                 skid_take;
  logic [7:0][1:0]            stage_count;
  logic [7:0]                 compressed_valid;
  logic [7:0][31:0]           compressed_hit;
  logic [7:0][SLICE_BITS-1:0] compressed_slice;
  logic [7:0]                 credit;
  logic [7:0]                 fifo_empty;
  logic [7:0]                 head_valid;
  logic [7:0][31:0]           head_hit;
  logic [7:0][SLICE_BITS-1:0] head_slice;
  logic [7:0]                 head_take;

  logic [N_SLICES-1:0]        slice_valid;
  logic [N_SLICES-1:0][5:0]   slice_position;
  logic [N_SLICES-1:0][5:0]   slice_tail_page;
  logic [N_SLICES-1:0]        update_a;
  logic [N_SLICES-1:0]        update_b;
  logic [5:0]                 new_position_a;
  logic [5:0]                 new_position_b;
  logic                       new_page_a;
  logic                       new_page_b;
  logic                       page_taken;
  logic                       link_write;
  logic [5:0]                 link_page;
  logic                       prefetch_valid;
  logic [5:0]                 prefetch_page;
  logic [6:0]                 free_pages;
  logic                       pages_exhausted;

  logic [7:0][7:0]            slot_select;
  logic [3:0]                 bank_write;
  logic [3:0][1:0]            lane_write;
  logic [3:0][8:0]            bank_address;
  logic [3:0][63:0]           bank_data;
  logic [3:0]                 write_pending;
  logic [3:0]                 bank_read;
  logic [8:0]                 read_address;
  logic [3:0][63:0]           read_data;

  logic [5:0]                 drain_head_page;
  logic [5:0]                 drain_tail_page;
  logic [5:0]                 drain_position;
  logic [5:0]                 chain_page;
  logic [5:0]                 chain_next;
  logic                       pipeline_idle;

  // port lanes
  for (genvar port = 0; port < 8; port++) begin : g_port
    hit_port u_hit_port (
      .clk_core      (clk_core),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .hit_valid     (hit_valid[port]),
      .hit_ready     (hit_ready[port]),
      .hit_data      (hit_data[40 * port +: 40]),
      .accept_enable (accept_enable),
      .memory_room   (memory_room),
      .hit_accept    (hit_accept[port]),
      .out_valid     (skid_valid[port]),
      .out_data      (skid_data[port]),
      .out_take      (skid_take[port])
    );

    assign skid_take[port] = skid_valid[port] && credit[port];

    compressor #(.N_SLICES(N_SLICES)) u_compressor (
      .clk_core    (clk_core),
      .rst_n       (rst_n),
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
      .rst_n          (rst_n),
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
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .entry_write (table_write),
    .write_data  (cfg_wdata),
    .slope       (slope),
    .intercept   (intercept)
  );

  // allocation loop
  bank_allocator #(.N_SLICES(N_SLICES)) u_bank_allocator (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .head_valid      (head_valid),
    .head_slice      (head_slice),
    .slice_valid     (slice_valid),
    .slice_position  (slice_position),
    .slice_tail_page (slice_tail_page),
    .prefetch_valid  (prefetch_valid),
    .prefetch_page   (prefetch_page),
    .pages_exhausted (pages_exhausted),
    .head_take       (head_take),
    .hit_discard     (hit_discard),
    .slot_select     (slot_select),
    .bank_write      (bank_write),
    .lane_write      (lane_write),
    .bank_address    (bank_address),
    .update_a        (update_a),
    .update_b        (update_b),
    .new_position_a  (new_position_a),
    .new_position_b  (new_position_b),
    .new_page_a      (new_page_a),
    .new_page_b      (new_page_b),
    .page_taken      (page_taken),
    .link_write      (link_write),
    .link_page       (link_page)
  );

  slice_table #(.N_SLICES(N_SLICES)) u_slice_table (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .release_all     (release_pages),
    .update_a        (update_a),
    .update_b        (update_b),
    .new_position_a  (new_position_a),
    .new_position_b  (new_position_b),
    .new_page_a      (new_page_a),
    .new_page_b      (new_page_b),
    .prefetch_page   (prefetch_page),
    .slice_valid     (slice_valid),
    .slice_position  (slice_position),
    .slice_tail_page (slice_tail_page),
    .count_slice     (count_slice),
    .count_value     (count_value),
    .drain_slice     (drain_slice),
    .drain_head_page (drain_head_page),
    .drain_tail_page (drain_tail_page),
    .drain_position  (drain_position)
  );

  page_allocator u_page_allocator (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .release_all     (release_pages),
    .page_taken      (page_taken),
    .link_write      (link_write),
    .link_page       (link_page),
    .prefetch_valid  (prefetch_valid),
    .prefetch_page   (prefetch_page),
    .free_pages      (free_pages),
    .pages_exhausted (pages_exhausted),
    .chain_page      (chain_page),
    .chain_next      (chain_next)
  );

  // memory
  write_crossbar u_write_crossbar (
    .head_hit    (head_hit),
    .slot_select (slot_select),
    .bank_data   (bank_data)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    bank_port u_bank_port (
      .clk_core      (clk_core),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .write         (bank_write[bank]),
      .lane_write    (lane_write[bank]),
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
    .rst_n         (rst_n),
    .drain_start   (drain_start),
    .drain_ready   (drain_ready),
    .drain_data    (drain_data),
    .drain_valid   (drain_valid),
    .drain_half    (drain_half),
    .drain_last    (drain_last),
    .head_page     (drain_head_page),
    .tail_page     (drain_tail_page),
    .tail_position (drain_position),
    .chain_page    (chain_page),
    .chain_next    (chain_next),
    .bank_read     (bank_read),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // status and configuration
  assign pipeline_idle = (hit_ready == 8'd0) && (skid_valid == 8'd0) && (stage_count == '0) && (fifo_empty == 8'hff) && (write_pending == 4'd0);

  partition_regs #(.N_SLICES(N_SLICES)) u_partition_regs (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata),
    .table_write   (table_write),
    .slope         (slope),
    .intercept     (intercept),
    .free_pages    (free_pages),
    .memory_room   (memory_room),
    .below_reserve (below_reserve),
    .accept_enable (accept_enable),
    .pipeline_idle (pipeline_idle),
    .flush_done    (flush_done)
  );

  assign scan_out = 8'd0;

endmodule
