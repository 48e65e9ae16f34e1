`ifndef DRB_N_SLICES
`define DRB_N_SLICES 16
`endif

module drb #(
  parameter int N_SLICES = `DRB_N_SLICES
) (
  input  logic          clk_core,
  input  logic          clk_link,
  input  logic          clk_reg,
  input  logic          rst_core_n,
  input  logic          rst_link_n,
  input  logic          rst_reg_n,
  input  logic          spill,
  input  logic [31:0]   hit_valid,
  output logic [31:0]   hit_ready,
  input  logic [1279:0] hit_data,
  output logic [15:0]   link_data,
  output logic          link_valid,
  output logic          link_control,
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,
  input  logic          scan_en,
  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out
);

  logic             core_rst_n;
  logic             link_up;
  logic             link_rst_n;
  logic             reg_rst_n;
  logic             reg_core_rst_n;
  logic             reg_up;

  logic             accept_enable;
  logic             release_pages;
  logic [3:0]       flush_done;
  logic [3:0]       below_reserve;
  logic [31:0]      hit_accept;
  logic [3:0][31:0] hit_discard_count;
  logic [4:0]       drain_slice;
  logic [3:0][12:0] count_value;
  logic [3:0]       drain_start;
  logic [3:0][63:0] drain_data;
  logic [3:0]       drain_valid;
  logic [3:0]       drain_half;
  logic [3:0]       drain_last;
  logic [3:0]       drain_ready;
  logic [3:0][63:0] word_data;
  logic [3:0]       word_valid;
  logic [3:0]       word_half;
  logic [3:0]       word_last;
  logic [3:0]       word_take;
  logic [3:0]       cfg_write;
  logic [4:0]       cfg_addr;
  logic [15:0]      cfg_wdata;
  logic [3:0][15:0] cfg_rdata;
  logic             counter_clear;
  logic [3:0]       counter_select;
  logic [3:0][31:0] counter_value;
  logic [3:0]       discard_seen;

  logic             entry_valid;
  logic [33:0]      entry;
  logic             entry_ready;
  logic             fifo_valid;
  logic [33:0]      fifo_entry;
  logic [4:0]       fifo_count;
  logic             fifo_pop;
  logic             frame_toggle;

  logic [2:0]       spill_state;
  logic             spill_refused;
  logic             request;
  logic             request_write;
  logic [9:0]       request_address;
  logic [15:0]      request_data;
  logic             response;
  logic [31:0]      response_data;

  // reset synchronizers
  reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .rst_sync_n (core_rst_n)
  );

  reset_sync u_link_reset (
    .clk        (clk_link),
    .rst_n      (rst_link_n & rst_core_n),
    .scan_en    (scan_en),
    .rst_sync_n (link_rst_n)
  );

  reset_sync u_reg_reset (
    .clk        (clk_reg),
    .rst_n      (rst_reg_n & rst_core_n),
    .scan_en    (scan_en),
    .rst_sync_n (reg_rst_n)
  );

  reset_sync u_reg_core_reset (
    .clk        (clk_reg),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .rst_sync_n (reg_core_rst_n)
  );

  // the link reset enters the core as data, so the fifo write side and the drain arbiter see it only at a clock edge
  sync_2ff u_link_up_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (rst_link_n),
    .q     (link_up)
  );

  // the register reset reaches the port's state machine as data, at a clk_reg edge. no reset clears this
  // synchronizer, because rst_reg_n stays high in a core reset alone, which holds the state machine by itself, and
  // a clear from the core reset's synchronizer would hold off the first access after it by two more cycles
  sync_2ff u_reg_up_sync (
    .clk   (clk_reg),
    .rst_n (1'b1),
    .d     (rst_reg_n),
    .q     (reg_up)
  );

  // partitions
  ingest u_ingest0 (
    .clk_core          (clk_core),
    .rst_n             (core_rst_n),
    .hit_valid         (hit_valid[7:0]),
    .hit_ready         (hit_ready[7:0]),
    .hit_data          (hit_data[319:0]),
    .accept_enable     (accept_enable),
    .flush_done        (flush_done[0]),
    .below_reserve     (below_reserve[0]),
    .hit_accept        (hit_accept[7:0]),
    .hit_discard_count (hit_discard_count[0]),
    .count_slice       (drain_slice),
    .count_value       (count_value[0]),
    .drain_start       (drain_start[0]),
    .drain_slice       (drain_slice),
    .drain_data        (drain_data[0]),
    .drain_valid       (drain_valid[0]),
    .drain_half        (drain_half[0]),
    .drain_last        (drain_last[0]),
    .drain_ready       (drain_ready[0]),
    .release_pages     (release_pages),
    .cfg_write         (cfg_write[0]),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:0]),
    .scan_out          (scan_out[7:0])
  );

  ingest u_ingest1 (
    .clk_core          (clk_core),
    .rst_n             (core_rst_n),
    .hit_valid         (hit_valid[15:8]),
    .hit_ready         (hit_ready[15:8]),
    .hit_data          (hit_data[639:320]),
    .accept_enable     (accept_enable),
    .flush_done        (flush_done[1]),
    .below_reserve     (below_reserve[1]),
    .hit_accept        (hit_accept[15:8]),
    .hit_discard_count (hit_discard_count[1]),
    .count_slice       (drain_slice),
    .count_value       (count_value[1]),
    .drain_start       (drain_start[1]),
    .drain_slice       (drain_slice),
    .drain_data        (drain_data[1]),
    .drain_valid       (drain_valid[1]),
    .drain_half        (drain_half[1]),
    .drain_last        (drain_last[1]),
    .drain_ready       (drain_ready[1]),
    .release_pages     (release_pages),
    .cfg_write         (cfg_write[1]),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:8]),
    .scan_out          (scan_out[15:8])
  );

  ingest u_ingest2 (
    .clk_core          (clk_core),
    .rst_n             (core_rst_n),
    .hit_valid         (hit_valid[23:16]),
    .hit_ready         (hit_ready[23:16]),
    .hit_data          (hit_data[959:640]),
    .accept_enable     (accept_enable),
    .flush_done        (flush_done[2]),
    .below_reserve     (below_reserve[2]),
    .hit_accept        (hit_accept[23:16]),
    .hit_discard_count (hit_discard_count[2]),
    .count_slice       (drain_slice),
    .count_value       (count_value[2]),
    .drain_start       (drain_start[2]),
    .drain_slice       (drain_slice),
    .drain_data        (drain_data[2]),
    .drain_valid       (drain_valid[2]),
    .drain_half        (drain_half[2]),
    .drain_last        (drain_last[2]),
    .drain_ready       (drain_ready[2]),
    .release_pages     (release_pages),
    .cfg_write         (cfg_write[2]),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:16]),
    .scan_out          (scan_out[23:16])
  );

  ingest u_ingest3 (
    .clk_core          (clk_core),
    .rst_n             (core_rst_n),
    .hit_valid         (hit_valid[31:24]),
    .hit_ready         (hit_ready[31:24]),
    .hit_data          (hit_data[1279:960]),
    .accept_enable     (accept_enable),
    .flush_done        (flush_done[3]),
    .below_reserve     (below_reserve[3]),
    .hit_accept        (hit_accept[31:24]),
    .hit_discard_count (hit_discard_count[3]),
    .count_slice       (drain_slice),
    .count_value       (count_value[3]),
    .drain_start       (drain_start[3]),
    .drain_slice       (drain_slice),
    .drain_data        (drain_data[3]),
    .drain_valid       (drain_valid[3]),
    .drain_half        (drain_half[3]),
    .drain_last        (drain_last[3]),
    .drain_ready       (drain_ready[3]),
    .release_pages     (release_pages),
    .cfg_write         (cfg_write[3]),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[31:24]),
    .scan_out          (scan_out[31:24])
  );

  // counters and drain registers, one set beside each partition
  hit_counters u_hit_counters0 (
    .clk_core          (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .hit_accept        (hit_accept[7:0]),
    .hit_discard_count (hit_discard_count[0]),
    .clear             (counter_clear),
    .read_select       (counter_select),
    .read_value        (counter_value[0]),
    .discard_seen      (discard_seen[0])
  );

  drain_pipeline u_drain_pipeline0 (
    .clk_core    (clk_core),
    .rst_n       (core_rst_n),
    .drain_data  (drain_data[0]),
    .drain_valid (drain_valid[0]),
    .drain_half  (drain_half[0]),
    .drain_last  (drain_last[0]),
    .drain_ready (drain_ready[0]),
    .word_data   (word_data[0]),
    .word_valid  (word_valid[0]),
    .word_half   (word_half[0]),
    .word_last   (word_last[0]),
    .word_take   (word_take[0])
  );

  hit_counters u_hit_counters1 (
    .clk_core          (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .hit_accept        (hit_accept[15:8]),
    .hit_discard_count (hit_discard_count[1]),
    .clear             (counter_clear),
    .read_select       (counter_select),
    .read_value        (counter_value[1]),
    .discard_seen      (discard_seen[1])
  );

  drain_pipeline u_drain_pipeline1 (
    .clk_core    (clk_core),
    .rst_n       (core_rst_n),
    .drain_data  (drain_data[1]),
    .drain_valid (drain_valid[1]),
    .drain_half  (drain_half[1]),
    .drain_last  (drain_last[1]),
    .drain_ready (drain_ready[1]),
    .word_data   (word_data[1]),
    .word_valid  (word_valid[1]),
    .word_half   (word_half[1]),
    .word_last   (word_last[1]),
    .word_take   (word_take[1])
  );

  hit_counters u_hit_counters2 (
    .clk_core          (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .hit_accept        (hit_accept[23:16]),
    .hit_discard_count (hit_discard_count[2]),
    .clear             (counter_clear),
    .read_select       (counter_select),
    .read_value        (counter_value[2]),
    .discard_seen      (discard_seen[2])
  );

  drain_pipeline u_drain_pipeline2 (
    .clk_core    (clk_core),
    .rst_n       (core_rst_n),
    .drain_data  (drain_data[2]),
    .drain_valid (drain_valid[2]),
    .drain_half  (drain_half[2]),
    .drain_last  (drain_last[2]),
    .drain_ready (drain_ready[2]),
    .word_data   (word_data[2]),
    .word_valid  (word_valid[2]),
    .word_half   (word_half[2]),
    .word_last   (word_last[2]),
    .word_take   (word_take[2])
  );

  hit_counters u_hit_counters3 (
    .clk_core          (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .hit_accept        (hit_accept[31:24]),
    .hit_discard_count (hit_discard_count[3]),
    .clear             (counter_clear),
    .read_select       (counter_select),
    .read_value        (counter_value[3]),
    .discard_seen      (discard_seen[3])
  );

  drain_pipeline u_drain_pipeline3 (
    .clk_core    (clk_core),
    .rst_n       (core_rst_n),
    .drain_data  (drain_data[3]),
    .drain_valid (drain_valid[3]),
    .drain_half  (drain_half[3]),
    .drain_last  (drain_last[3]),
    .drain_ready (drain_ready[3]),
    .word_data   (word_data[3]),
    .word_valid  (word_valid[3]),
    .word_half   (word_half[3]),
    .word_last   (word_last[3]),
    .word_take   (word_take[3])
  );

  drain_arbiter #(
    .N_SLICES (N_SLICES)
  ) u_drain_arbiter (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n),
    .link_up       (link_up),
    .spill         (spill),
    .accept_enable (accept_enable),
    .release_pages (release_pages),
    .flush_done    (flush_done),
    .drain_slice   (drain_slice),
    .count_value   (count_value),
    .drain_start   (drain_start),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_half     (word_half),
    .word_last     (word_last),
    .word_take     (word_take),
    .entry_valid   (entry_valid),
    .entry         (entry),
    .entry_ready   (entry_ready),
    .frame_toggle  (frame_toggle),
    .spill_state   (spill_state),
    .spill_refused (spill_refused)
  );

  // link
  link_fifo u_link_fifo (
    .clk_core    (clk_core),
    .write_rst_n (core_rst_n),
    .link_up     (link_up),
    .scan_en     (scan_en),
    .write_valid (entry_valid),
    .write_entry (entry),
    .write_ready (entry_ready),
    .clk_link    (clk_link),
    .read_rst_n  (link_rst_n),
    .read_valid  (fifo_valid),
    .read_entry  (fifo_entry),
    .read_count  (fifo_count),
    .read_pop    (fifo_pop)
  );

  framer u_framer (
    .clk_link     (clk_link),
    .rst_n        (link_rst_n),
    .entry_valid  (fifo_valid),
    .entry        (fifo_entry),
    .entry_count  (fifo_count),
    .entry_pop    (fifo_pop),
    .link_data    (link_data),
    .link_valid   (link_valid),
    .link_control (link_control),
    .frame_toggle (frame_toggle)
  );

  // register port
  reg_port u_reg_port (
    .clk_reg         (clk_reg),
    .reg_rst_n       (reg_rst_n),
    .reg_core_rst_n  (reg_core_rst_n),
    .reg_up          (reg_up),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .response        (response),
    .response_data   (response_data)
  );

  reg_block #(
    .N_SLICES (N_SLICES)
  ) u_reg_block (
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .response        (response),
    .response_data   (response_data),
    .spill_state     (spill_state),
    .drain_slice     (drain_slice),
    .below_reserve   (below_reserve),
    .flush_done      (flush_done),
    .spill_refused   (spill_refused),
    .discard_seen    (discard_seen),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .counter_clear   (counter_clear),
    .counter_select  (counter_select),
    .counter_value   (counter_value)
  );

  // the layout flow stitches the top chains
  assign scan_out[35:32] = '0;

endmodule
