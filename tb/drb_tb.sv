`timescale 1ns/1ps

module drb_tb;
  import drb_model_pkg::*;

  localparam real LINK_PERIOD = 12.5;
  localparam real REG_PERIOD = 50.0;
  localparam real RESET_NS = 200.0;
  localparam int READY_FALL_CYCLES = 6;
  localparam int REG_ACCESS_CYCLES = 40;
  localparam int REG_RESET_EXTRA_CYCLES = 8;
  localparam real REG_RESET_OFFSETS[3] = '{3.1, 17.9, 34.3};

  // The host drives the register port and samples reg_ack this long after
  // each clk_reg edge. Driven at the edge itself, the inputs can reach some
  // of the port's flops in a zero-delay netlist before that edge and others
  // after it.
  localparam real REG_HOST_DELAY_NS = 1.0;

  // The port acknowledges the first read after either reset 6 clk_reg cycles
  // after its request. One more cycle is allowed for a release that a
  // synchronizer takes an edge late.
  localparam int FIRST_ACCESS_CYCLES = 7;

  // Spill fall to first header: 3 cycles of synchronizer, 72 hits in flight
  // at one a cycle, 8 cycles to the SRAM, a few for flush_done, the slice
  // count and the link FIFO crossing, about 850 ns in all.
  localparam real FLUSH_BOUND_NS = 1000.0;

  string test_name;
  drb_model model = new();
  random_stream random = new(1);
  int errors;
  bit checks_on;
  bit verbose;
  real core_period;
  real watchdog_ns;

  function automatic void error(string message);
    errors++;
    $display("ERROR %.1f ns: %s", $realtime, message);
  endfunction

  // clocks
  logic clk_core = 1'b0;
  logic clk_link = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    core_period = 8.333;
    void'($value$plusargs("period_ns=%f", core_period));
    #1.3;
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #2.9;
    forever begin
      clk_link = 1'b1;
      #(LINK_PERIOD / 2.0);
      clk_link = 1'b0;
      #(LINK_PERIOD / 2.0);
    end
  end

  initial begin
    #4.7;
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD / 2.0);
      clk_reg = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  // dut
  logic rst_core_n = 1'b0;
  logic rst_link_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic spill = 1'b0;
  logic [31:0] hit_valid = '0;
  logic [1279:0] hit_data = '0;
  wire [31:0] hit_ready;
  wire [15:0] link_data;
  wire link_valid;
  wire link_control;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b1;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  drb dut (
    .clk_core(clk_core),
    .clk_link(clk_link),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_link_n(rst_link_n),
    .rst_reg_n(rst_reg_n),
    .spill(spill),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .link_data(link_data),
    .link_valid(link_valid),
    .link_control(link_control),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always @(negedge rst_core_n) begin
    if (checks_on) begin
      model.reset_core();
      unwritten.delete();
      clear_history();
    end
  end

  // SRAM writes against the accepted hits
  typedef struct {
    realtime accepted_ns;
    bit timed;
  } unwritten_hit_t;

  unwritten_hit_t unwritten[bit [33:0]][$];
  bit latency_watch;
  real latency_max;
  real latency_max_timed;
  int latency_timed;
  longint sram_words;
  longint partial_words;

  function automatic void note_accepted(int port, bit [39:0] raw);
    bit [33:0] key;
    key = {2'(port / 8), model.stored_of(port, raw)};
    unwritten[key].push_back('{$realtime, latency_watch});
  endfunction

  function automatic void check_written_half(sram_write_t write, bit [31:0] stored);
    bit [33:0] key;
    unwritten_hit_t hit;
    real cycles;
    key = {2'(write.partition), stored};
    if (!unwritten.exists(key) || unwritten[key].size() == 0) begin
      error($sformatf("partition %0d bank %0d row %0d written with %08h, which is no accepted hit waiting for a write",
                      write.partition, write.bank, write.address, stored));
      return;
    end
    hit = unwritten[key].pop_front();
    if (unwritten[key].size() == 0)
      unwritten.delete(key);
    cycles = (write.time_ns - hit.accepted_ns) / core_period;
    if (cycles > latency_max)
      latency_max = cycles;
    if (hit.timed) begin
      latency_timed++;
      if (cycles > latency_max_timed)
        latency_max_timed = cycles;
      if (cycles > 8.0)
        error($sformatf("hit %08h of partition %0d written %.1f cycles after it was accepted", stored, write.partition, cycles));
    end
  endfunction

  function automatic void check_sram_writes();
    sram_write_t write;
    while (sram_writes.size() > 0) begin
      write = sram_writes.pop_front();
      sram_words++;
      if (!checks_on || !rst_core_n)
        continue;
      if (write.partition < 0 || write.partition >= N_PARTITIONS || write.bank < 0 || write.bank > 3) begin
        error($sformatf("SRAM write from an unknown place, partition %0d bank %0d", write.partition, write.bank));
        continue;
      end
      // one error for the first partial word, so that the run goes on
      if (write.mask != '1) begin
        if (partial_words == 0)
          error($sformatf("partition %0d bank %0d row %0d written with mask %016h, not as a whole word",
                          write.partition, write.bank, write.address, write.mask));
        partial_words++;
      end
      for (int half = 0; half < 2; half++)
        if (write.mask[32*half +: 32] == '1)
          check_written_half(write, write.data[32*half +: 32]);
    end
  endfunction

  // hit ports
  bit [39:0] port_queue[N_PORTS][$];
  bit offer_enable = 1'b1;
  int gap_percent;
  bit skip_rotation;
  bit ready_watch;
  bit rate_only;
  bit ready_fell[N_PARTITIONS];
  bit refusal_expected;
  int spill_low_cycles = 1000;
  longint core_cycle;
  longint window_accepted;
  longint window_first_cycle;
  longint window_last_cycle;
  longint spill_accepted;
  int offers_after_reset;
  bit core_reset_released;

  // hits accepted in the last edges, and the rate while ready is required
  // one flat array, so that the simulator loops over it instead of unrolling
  int accept_history[N_PARTITIONS * FLIGHT_EDGES * N_SLICES];
  int recent_hits[N_PARTITIONS][N_SLICES];
  bit required[N_PARTITIONS];
  longint rate_cycles[N_PARTITIONS];
  longint rate_accepted[N_PARTITIONS];

  always @(posedge clk_core) begin
    bit accepted;
    int history_slot;
    int slice;
    core_cycle++;
    spill_low_cycles = spill ? 0 : spill_low_cycles + 1;

    if (checks_on) begin
      if ($isunknown(hit_ready))
        error($sformatf("hit_ready unknown %08h", hit_ready));
      else if (!rst_core_n && hit_ready != 0)
        error($sformatf("hit_ready %08h during core reset", hit_ready));
      else if (hit_ready != 0 && spill_low_cycles > READY_FALL_CYCLES)
        error($sformatf("hit_ready %08h outside a spill", hit_ready));
      else if (hit_ready != 0 && refusal_expected)
        error($sformatf("hit_ready %08h in a refused spill", hit_ready));
      if (rst_core_n && !core_reset_released && hit_valid != 0)
        offers_after_reset++;

      // ready may fall only once the reserve rule allows it
      for (int partition = 0; partition < N_PARTITIONS; partition++) begin
        required[partition] = ready_watch && model.ready_required(partition, recent_hits[partition]);
        if (ready_watch && !rate_only && required[partition] && hit_ready[8*partition +: 8] != 8'hFF
            && !ready_fell[partition]) begin
          ready_fell[partition] = 1'b1;
          error($sformatf("hit_ready %02h in partition %0d with %0d pages in use and a need of at most %0d",
                          hit_ready[8*partition +: 8], partition, model.pages_in_use(partition),
                          model.need_bound(partition, recent_hits[partition])));
        end
        if (ready_watch && required[partition] && hit_valid[8*partition +: 8] == 8'hFF)
          rate_cycles[partition]++;
      end
    end
    core_reset_released = rst_core_n;

    check_sram_writes();

    // hits of the last FLIGHT_EDGES edges, by slice, kept while ready is watched
    history_slot = int'(core_cycle % FLIGHT_EDGES);
    if (ready_watch)
      for (int partition = 0; partition < N_PARTITIONS; partition++)
        for (int slice = 0; slice < N_SLICES; slice++) begin
          recent_hits[partition][slice] -= accept_history[history_index(partition, history_slot, slice)];
          accept_history[history_index(partition, history_slot, slice)] = 0;
        end

    for (int port = 0; port < N_PORTS; port++) begin
      accepted = checks_on && rst_core_n && hit_valid[port] && hit_ready[port] === 1'b1;
      if (accepted) begin
        slice = slice_of(hit_data[40*port + 16 +: 16]);
        if (ready_watch) begin
          accept_history[history_index(port / 8, history_slot, slice)]++;
          recent_hits[port / 8][slice]++;
        end
        if (ready_watch && required[port / 8] && hit_valid[8*(port/8) +: 8] == 8'hFF)
          rate_accepted[port / 8]++;
        note_accepted(port, hit_data[40*port +: 40]);
        model.accept(port, hit_data[40*port +: 40]);
        void'(port_queue[port].pop_front());
        spill_accepted++;
        window_accepted++;
        if (window_first_cycle < 0)
          window_first_cycle = core_cycle;
        window_last_cycle = core_cycle;
      end
      if (!hit_valid[port] || accepted) begin
        if (offer_enable && port_queue[port].size() > 0 && random.range(0, 99) >= gap_percent
            && !(skip_rotation && port % 8 == core_cycle % 8)) begin
          hit_valid[port] <= 1'b1;
          hit_data[40*port +: 40] <= port_queue[port][0];
        end
        else
          hit_valid[port] <= 1'b0;
      end
    end
  end

  function automatic int queued_hits();
    int total = 0;
    for (int port = 0; port < N_PORTS; port++)
      total += port_queue[port].size();
    return total;
  endfunction

  function automatic void clear_history();
    foreach (recent_hits[partition, slice])
      recent_hits[partition][slice] = 0;
    foreach (accept_history[index])
      accept_history[index] = 0;
  endfunction

  function automatic int history_index(int partition, int slot, int slice);
    return (partition * FLIGHT_EDGES + slot) * N_SLICES + slice;
  endfunction

  function automatic void clear_window();
    clear_history();
    window_accepted = 0;
    window_first_cycle = -1;
    window_last_cycle = -1;
    for (int partition = 0; partition < N_PARTITIONS; partition++) begin
      rate_cycles[partition] = 0;
      rate_accepted[partition] = 0;
      ready_fell[partition] = 1'b0;
    end
  endfunction

  // Hits accepted per cycle on all 32 ports, over the cycles in which every
  // port of a partition offers a hit and the reserve rule requires ready.
  function automatic real required_rate();
    real rate = 0.0;
    for (int partition = 0; partition < N_PARTITIONS; partition++)
      if (rate_cycles[partition] > 0)
        rate += real'(rate_accepted[partition]) / real'(rate_cycles[partition]);
    return rate;
  endfunction

  // link monitor
  typedef enum {LINK_IDLE, LINK_HEADER1, LINK_HITS, LINK_CRC} link_state_t;

  link_state_t link_state = LINK_IDLE;
  int frame_slice;
  int frame_count;
  int frame_words;
  bit [15:0] frame_crc;
  bit [31:0] frame_hits[$];
  bit [15:0] high_word;
  longint link_cycle;
  longint body_first_cycle;
  longint body_cycles;
  longint hits_sent;
  int headers_seen;
  int frames_completed;
  int frames_cut;
  int frames_repeated;
  bit drain_open;
  int last_done;
  bit link_reset_since_header;
  bit first_header_pending;
  real spill_fall_time;
  real flush_ns_max;

  bit link_reset_in_drain;

  always @(negedge rst_link_n) begin
    link_reset_since_header = 1'b1;
    link_reset_in_drain = 1'b1;
  end

  always @(posedge clk_link) begin
    bit allowed;
    string message;
    link_cycle++;
    if (!checks_on) begin
      link_state = LINK_IDLE;
    end
    else if ($isunknown({link_valid, link_control}) || (link_valid && $isunknown(link_data))) begin
      error($sformatf("link outputs unknown valid %b control %b data %h", link_valid, link_control, link_data));
      link_state = LINK_IDLE;
    end
    else if (!rst_link_n || !rst_core_n) begin
      if (link_valid)
        error("link_valid during reset");
      if (link_state != LINK_IDLE)
        frames_cut++;
      link_state = LINK_IDLE;
    end
    else if (!link_valid) begin
      if (link_state != LINK_IDLE)
        error($sformatf("link_valid low inside the frame of slice %0d", frame_slice));
      link_state = LINK_IDLE;
    end
    else begin
      case (link_state)
        LINK_IDLE: begin
          frame_slice = int'(link_data[4:0]);
          if (!link_control || link_data[15:8] != 8'hA5 || link_data[7:5] != 3'b000)
            error($sformatf("bad header 0: control %b data %04h", link_control, link_data));
          headers_seen++;
          if (drain_open)
            allowed = frame_slice == last_done + 1 || (link_reset_since_header && last_done >= 0 && frame_slice == last_done);
          else
            allowed = link_reset_since_header && last_done == N_SLICES - 1 && frame_slice == last_done;
          if (!allowed)
            error($sformatf("frame of slice %0d out of order, drain %s, last complete %0d",
                            frame_slice, drain_open ? "open" : "closed", last_done));
          if (drain_open && first_header_pending) begin
            first_header_pending = 1'b0;
            if ($realtime - spill_fall_time > flush_ns_max)
              flush_ns_max = $realtime - spill_fall_time;
            if ($realtime - spill_fall_time > FLUSH_BOUND_NS)
              error($sformatf("first header %.1f ns after the spill fell", $realtime - spill_fall_time));
          end
          link_reset_since_header = 1'b0;
          frame_crc = crc16_word(16'hFFFF, link_data);
          frame_hits.delete();
          frame_words = 0;
          link_state = LINK_HEADER1;
        end
        LINK_HEADER1: begin
          if (!link_control || link_data[15])
            error($sformatf("bad header 1: control %b data %04h", link_control, link_data));
          frame_count = int'(link_data[14:0]);
          frame_crc = crc16_word(frame_crc, link_data);
          link_state = frame_count == 0 ? LINK_CRC : LINK_HITS;
        end
        LINK_HITS: begin
          if (link_control)
            error($sformatf("control high on hit word %0d of slice %0d", frame_words, frame_slice));
          if (frame_words == 0)
            body_first_cycle = link_cycle;
          frame_crc = crc16_word(frame_crc, link_data);
          if (frame_words % 2 == 0)
            high_word = link_data;
          else
            frame_hits.push_back({high_word, link_data});
          frame_words++;
          if (frame_words == 2 * frame_count) begin
            body_cycles += link_cycle - body_first_cycle + 1;
            link_state = LINK_CRC;
          end
        end
        LINK_CRC: begin
          if (!link_control)
            error($sformatf("control low on the CRC word of slice %0d", frame_slice));
          if (link_data != frame_crc)
            error($sformatf("slice %0d CRC %04h, expected %04h", frame_slice, link_data, frame_crc));
          message = model.check_frame(frame_slice, frame_count, frame_hits);
          if (message != "")
            error(message);
          if (frame_slice == last_done)
            frames_repeated++;
          if (verbose)
            $display("frame of slice %0d with %0d hits at %.1f ns", frame_slice, frame_count, $realtime);
          model.keep_frame(frame_slice, frame_hits);
          hits_sent += frame_count;
          frames_completed++;
          last_done = frame_slice;
          if (drain_open && frame_slice == N_SLICES - 1)
            drain_open = 1'b0;
          link_state = LINK_IDLE;
        end
      endcase
    end
  end

  always @(negedge rst_core_n) begin
    if (checks_on) begin
      drain_open = 1'b0;
      last_done = -1;
    end
  end

  // register port
  int reg_phase;
  int reg_cycles_max;
  bit reg_reset_seen;

  // set by reg_block_monitor in the builds that bind it
  int reg_block_monitors;
  int reg_block_cuts;
  int reg_block_changes;

  always @(negedge rst_reg_n or negedge rst_core_n)
    reg_reset_seen = 1'b1;

  always @(posedge clk_reg) begin
    if (checks_on) begin
      if ($isunknown(reg_ack))
        error("reg_ack unknown");
      else if ((!rst_reg_n || !rst_core_n) && reg_ack)
        error("reg_ack during reset");
      else if (reg_ack && reg_phase == 0)
        error("reg_ack without a request");
      if (reg_ack === 1'b1 && !reg_write && $isunknown(reg_rdata))
        error($sformatf("reg_rdata unknown %h", reg_rdata));
    end
  end

  task automatic reg_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit lost, input int extra_cycles = 0);
    int cycles;
    read_data = 32'd0;
    lost = 1'b0;
    @(posedge clk_reg);
    #(REG_HOST_DELAY_NS);
    reg_reset_seen = 1'b0;
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_phase = 1;
    cycles = 0;
    forever begin
      @(posedge clk_reg);
      #(REG_HOST_DELAY_NS);
      cycles++;
      if (reg_reset_seen) begin
        lost = 1'b1;
        break;
      end
      if (reg_ack === 1'b1)
        break;
      if (cycles > REG_ACCESS_CYCLES + extra_cycles) begin
        error($sformatf("no reg_ack for %0d cycles at %03h", cycles, address));
        lost = 1'b1;
        break;
      end
    end
    if (!lost) begin
      read_data = reg_rdata;
      if (cycles > reg_cycles_max)
        reg_cycles_max = cycles;
    end
    reg_req <= 1'b0;
    reg_phase = 2;
    cycles = 0;
    while (!lost && reg_ack !== 1'b0) begin
      @(posedge clk_reg);
      #(REG_HOST_DELAY_NS);
      cycles++;
      if (reg_reset_seen)
        break;
      if (cycles > REG_ACCESS_CYCLES) begin
        error($sformatf("reg_ack stays high at %03h", address));
        break;
      end
    end
    reg_phase = 0;
  endtask

  // One process runs every access, to keep the callers small.
  bit host_write;
  bit [11:0] host_address;
  bit [31:0] host_data;
  int host_extra;
  bit [31:0] host_read;
  bit host_lost;
  int host_requests = 0;
  int host_done = 0;

  initial begin
    forever begin
      wait (host_requests != host_done);
      reg_access(host_write, host_address, host_data, host_read, host_lost, host_extra);
      host_done++;
    end
  end

  // Callers in parallel branches take turns. The loop checks the flag again
  // after every wake-up, because two callers can wake in one time step.
  bit host_busy = 1'b0;

  task automatic reg_call(input bit write, input bit [11:0] address, input bit [31:0] data,
                          output bit [31:0] read_data, output bit lost, input int extra_cycles = 0);
    while (host_busy)
      @(host_busy);
    host_busy = 1'b1;
    host_write = write;
    host_address = address;
    host_data = data;
    host_extra = extra_cycles;
    host_requests++;
    wait (host_done == host_requests);
    read_data = host_read;
    lost = host_lost;
    host_busy = 1'b0;
  endtask

  task automatic reg_write_checked(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] unused;
    bit lost;
    reg_call(1'b1, address, data, unused, lost);
    if (lost)
      error($sformatf("write of %03h lost", address));
    else
      model.write_register(address, data);
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] value);
    bit lost;
    reg_call(1'b0, address, 32'd0, value, lost);
    if (lost)
      error($sformatf("read of %03h lost", address));
  endtask

  task automatic reg_read_checked(input bit [11:0] address);
    bit [31:0] value;
    bit [31:0] expected;
    reg_read(address, value);
    if (model.read_expected(address, expected) && value != expected)
      error($sformatf("register %03h reads %08h, expected %08h", address, value, expected));
  endtask

  // A read carries whatever the host leaves on reg_wdata, which must not
  // reach the register.
  task automatic read_with_data(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] value;
    bit [31:0] expected;
    bit lost;
    reg_call(1'b0, address, data, value, lost);
    if (lost)
      error($sformatf("read of %03h lost", address));
    else if (model.read_expected(address, expected) && value != expected)
      error($sformatf("register %03h reads %08h with write data %08h, expected %08h", address, value, data, expected));
  endtask

  task automatic read_status(output int state, output bit [31:0] value);
    reg_read(REG_STATUS, value);
    state = int'(value[2:0]);
  endtask

  task automatic check_counters(input int first_port, input int last_port, input int step, input bit overflow);
    for (int port = first_port; port <= last_port; port += step) begin
      reg_read_checked(REG_ACCEPTED + 12'(4 * port));
      if (overflow)
        reg_read_checked(REG_OVERFLOW + 12'(4 * port));
    end
  endtask

  task automatic check_flags(input bit [1:0] expected, input bit [1:0] compared = 2'b11);
    bit [31:0] value;
    reg_read(REG_FLAGS, value);
    if ((value[1:0] & compared) != (expected & compared))
      error($sformatf("FLAGS %08h, expected bits 1:0 %02b", value, expected));
  endtask

  // curve tables
  localparam bit [15:0] GAMMA50_SLOPE[10] = '{6169, 2436, 1706, 1201, 847, 598, 423, 299, 211, 149};
  localparam bit [15:0] GAMMA50_INTERCEPT[10] = '{0, 417, 594, 842, 1193, 1689, 2388, 3379, 4785, 6773};
  localparam bit [15:0] GAMMA45_SLOPE[10] = '{8484, 2945, 1991, 1353, 922, 629, 429, 293, 200, 137};
  localparam bit [15:0] GAMMA45_INTERCEPT[10] = '{0, 617, 848, 1162, 1590, 2173, 2971, 4059, 5547, 7564};

  localparam int CURVES_FULL = 0;
  localparam int CURVES_SHORT = 1;
  localparam int CURVES_RANDOM = 2;
  localparam int CURVES_SPREAD = 3;
  localparam int CURVES_ROUNDING = 4;

  // The short set writes segments 3 and 9 alone, and the random set the
  // first two partitions alone, to save register time.
  task automatic write_curves(input int kind);
    bit [15:0] slope;
    bit [15:0] intercept;
    for (int partition = 0; partition < N_PARTITIONS; partition++)
      for (int segment = 0; segment < 10; segment++) begin
        if (kind == CURVES_SHORT && segment != 3 && segment != 9)
          continue;
        if (kind == CURVES_RANDOM && partition > 1)
          continue;
        case (partition)
          0: begin
            slope = GAMMA50_SLOPE[segment];
            intercept = GAMMA50_INTERCEPT[segment];
          end
          1: begin
            slope = GAMMA45_SLOPE[segment];
            intercept = GAMMA45_INTERCEPT[segment];
          end
          // clamps above 2040
          2: begin
            slope = 16'd512;
            intercept = 16'd0;
          end
          // negative below 600
          default: begin
            slope = 16'd410;
            intercept = 16'hF100;
          end
        endcase
        if (kind == CURVES_RANDOM) begin
          slope = 16'(random.next());
          intercept = 16'(random.next());
        end
        if (kind == CURVES_SPREAD) begin
          slope = spread_slope(segment);
          intercept = 16'(random.range(-2048, 2047));
        end
        if (kind == CURVES_ROUNDING) begin
          slope = rounding_slope(segment);
          intercept = 16'(64 * random.range(1, 250) - rounding_offset(segment));
        end
        reg_write_checked(slope_address(partition, segment), {16'(random.next()), slope});
        reg_write_checked(intercept_address(partition, segment), {16'(random.next()), intercept});
      end
  endtask

  // Slopes that keep the segment's results between about 16 and 190, so that
  // most of their bits reach the compressed amplitude without a clamp.
  function automatic bit [15:0] spread_slope(int segment);
    int top;
    top = segment == 0 ? 65535 : (255 * 4096) >> (segment + 3);
    return 16'(random.range(top / 4, 3 * top / 4));
  endfunction

  // Rounding curves put a x S + 2048 of every amplitude that
  // load_rounding() sends into one 64-wide step, so that an odd intercept
  // C = 64 m - offset lifts the sum just past a multiple of 4096. The
  // result is then m, and m - 1 with bit 0 of C cleared.
  function automatic bit [11:0] rounding_low(int segment);
    if (segment == 0)
      return 12'd4;
    if (segment <= 4)
      return 12'(1 << (segment + 2));
    return 12'((1 << (segment + 2)) + 64);
  endfunction

  function automatic bit [15:0] rounding_slope(int segment);
    return segment <= 4 ? 16'(64 / rounding_low(segment)) : 16'd1;
  endfunction

  function automatic int rounding_offset(int segment);
    return (int'(rounding_low(segment)) * int'(rounding_slope(segment)) + 2048) / 64;
  endfunction

  function automatic bit [11:0] curve_address(int partition, int entry);
    return entry < 10 ? slope_address(partition, entry) : intercept_address(partition, entry - 10);
  endfunction

  // Every entry is written and read with a pattern in pass 0 and with its
  // complement in pass 1. The passes run under two long drains.
  bit [15:0] table_pattern[N_PARTITIONS][20];

  task automatic check_curve_tables(input int pass);
    if (pass == 0)
      foreach (table_pattern[partition, entry])
        table_pattern[partition][entry] = 16'(random.next());
    for (int partition = 0; partition < N_PARTITIONS; partition++)
      for (int entry = 0; entry < 20; entry++)
        reg_write_checked(curve_address(partition, entry),
                          {16'(random.next()), pass == 0 ? table_pattern[partition][entry] : ~table_pattern[partition][entry]});
    for (int partition = 0; partition < N_PARTITIONS; partition++)
      for (int entry = 0; entry < 20; entry++)
        reg_read_checked(curve_address(partition, entry));
  endtask

  // spill control
  task automatic wait_ready(input int cycles);
    repeat (cycles) begin
      @(negedge clk_core);
      if (hit_ready == '1)
        break;
    end
  endtask

  task automatic open_spill();
    @(negedge clk_core);
    spill = 1'b1;
    spill_accepted = 0;
    clear_window();
  endtask

  // Lowers the spill and withdraws every hit still offered, since ready
  // will not rise again before the next spill.
  task automatic close_spill(input bit accepted = 1'b1);
    @(negedge clk_core);
    spill = 1'b0;
    spill_fall_time = $realtime;
    if (accepted) begin
      drain_open = 1'b1;
      last_done = -1;
      first_header_pending = 1'b1;
    end
    offer_enable = 1'b0;
    for (int port = 0; port < N_PORTS; port++)
      port_queue[port].delete();
    repeat (READY_FALL_CYCLES + 2) @(negedge clk_core);
    offer_enable = 1'b1;
  endtask

  // Waits until the queues are empty or no hit was accepted for a while.
  task automatic wait_sent(input int idle_cycles, input int limit_cycles);
    longint last_count;
    int idle;
    int cycles;
    idle = 0;
    cycles = 0;
    last_count = spill_accepted;
    while (queued_hits() > 0 || hit_valid != 0) begin
      @(negedge clk_core);
      cycles++;
      idle = spill_accepted == last_count ? idle + 1 : 0;
      last_count = spill_accepted;
      if (idle >= idle_cycles)
        break;
      if (cycles >= limit_cycles) begin
        error($sformatf("%0d hits still queued after %0d cycles", queued_hits(), cycles));
        break;
      end
    end
  endtask

  task automatic finish_drain(input real limit_ns);
    real deadline;
    int quiet;
    deadline = $realtime + limit_ns;
    while (drain_open && $realtime < deadline)
      @(negedge clk_link);
    if (drain_open) begin
      error($sformatf("drain not complete after %.0f ns, last complete slice %0d", limit_ns, last_done));
      return;
    end

    // A link reset just as the last frame ends may repeat it, so wait for a
    // quiet link before the accounting. Without a link reset a short wait
    // shows that no frame follows.
    quiet = 0;
    while (quiet < (link_reset_in_drain ? 80 : 8) && $realtime < deadline + 20000.0) begin
      @(negedge clk_link);
      quiet = (link_valid || !rst_link_n || link_state != LINK_IDLE) ? 0 : quiet + 1;
    end
    link_reset_in_drain = 1'b0;
    close_accounts();
  endtask

  // Every accepted hit is drained or counted as overflow, once. A lossy
  // batch reads the overflow counter of every port that took hits, and any
  // other batch the overflow flag, which a discard would have set.
  task automatic close_accounts();
    string problems[$];
    int ports[$];
    bit lossy;
    lossy = model.batch_lossy;
    model.close_batch(problems, ports);
    unwritten.delete();
    foreach (problems[index])
      error(problems[index]);
    if (lossy)
      foreach (ports[index])
        reg_read_checked(REG_OVERFLOW + 12'(4 * ports[index]));
    else
      check_flags({model.overflow_flag, 1'b0}, 2'b10);
  endtask

  // Drain time from the hits accepted: two link cycles a hit, five a frame
  // and the flush, doubled.
  function automatic real drain_limit(longint hits);
    return 2.0 * (real'(2 * hits + 5 * N_SLICES) * LINK_PERIOD + FLUSH_BOUND_NS) + 2000.0;
  endfunction

  task automatic spill_and_drain(input int limit_cycles);
    open_spill();
    wait_sent(200, limit_cycles);
    close_spill();
    finish_drain(drain_limit(model.batch_total()));
  endtask

  // Sends the frames up to last_slice and then cuts the drain with a core
  // reset, so that the bulk of a run's hits is not sent. The counters are
  // read while the frames go out, and with nothing discarded the overflow
  // counters must still read 0.
  task automatic drain_then_reset(input int last_slice, input int counter_step);
    real deadline;
    deadline = $realtime + drain_limit(model.batch_total());
    fork
      while (drain_open && last_done < last_slice && $realtime < deadline)
        @(negedge clk_link);
      begin
        check_counters(0, N_PORTS - 1, counter_step, 1'b1);
        check_flags(2'b00);
      end
    join
    if (last_done < last_slice)
      error($sformatf("drain reached slice %0d of %0d before the core reset", last_done, last_slice));
    pulse_reset(0);
    access_after_reset();
    check_reset_values();
  endtask

  // stimulus
  function automatic bit [11:0] random_amplitude();
    case (random.range(0, 3))
      0: return 12'(random.range(0, 15));
      1: return 12'(random.range(0, 255));
      default: return 12'(random.next());
    endcase
  endfunction

  function automatic void send(int port, bit [15:0] timestamp);
    port_queue[port].push_back(make_hit(port, 3'(random.next()), timestamp, random_amplitude(), 4'(random.next())));
  endfunction

  function automatic int slice_span();
    return 65536 / N_SLICES;
  endfunction

  function automatic bit [15:0] slice_timestamp(int slice);
    return 16'(slice * slice_span() + random.range(0, slice_span() - 1));
  endfunction

  // Every port offers a hit in every cycle, with time rising slowly.
  function automatic void load_burst(int cycles);
    int base;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      base = cycle * 65536 / cycles;
      for (int port = 0; port < N_PORTS; port++)
        send(port, 16'(base + port * 16 + random.range(0, 15)));
    end
  endfunction

  // Hits of one partition in time order, spread over its eight ports.
  function automatic void load_partition_ordered(int partition, int slice_hits[$], int first_slice);
    int index;
    int span;
    index = 0;
    span = slice_span();
    foreach (slice_hits[position])
      for (int hit = 0; hit < slice_hits[position]; hit++) begin
        send(8 * partition + index % 8,
             16'((first_slice + position) * span + hit * (span - 1) / (slice_hits[position] > 1 ? slice_hits[position] - 1 : 1)));
        index++;
      end
  endfunction

  function automatic void load_random(int max_per_port);
    for (int port = 0; port < N_PORTS; port++)
      repeat (random.range(0, max_per_port))
        send(port, 16'(random.next()));
  endfunction

  // one hit of every segment on every port
  function automatic void load_segments();
    bit [11:0] amplitude;
    for (int port = 0; port < N_PORTS; port++)
      for (int segment = 0; segment < 10; segment++) begin
        if (segment == 0)
          amplitude = 12'(random.range(0, 7));
        else
          amplitude = 12'(random.range(1 << (segment + 2), (1 << (segment + 3)) - 1));
        port_queue[port].push_back(make_hit(port, 3'(random.next()), 16'(random.next()), amplitude, 4'(random.next())));
      end
  endfunction

  // every segment on every port, within the window of the rounding curves
  function automatic void load_rounding();
    bit [11:0] amplitude;
    for (int port = 0; port < N_PORTS; port++)
      for (int segment = 0; segment < 10; segment++) begin
        amplitude = rounding_low(segment) + 12'(random.range(0, 63 / int'(rounding_slope(segment))));
        port_queue[port].push_back(make_hit(port, 3'(random.next()), 16'(random.next()), amplitude, 4'(random.next())));
      end
  endfunction

  function automatic int queued_in_partition(int partition);
    int total = 0;
    for (int port = 8 * partition; port < 8 * partition + 8; port++)
      total += port_queue[port].size();
    return total;
  endfunction

  function automatic int partition_accepted(int partition);
    int total = 0;
    for (int port = 8 * partition; port < 8 * partition + 8; port++)
      total += model.batch_accepted[port];
    return total;
  endfunction

  // resets
  task automatic pulse_reset(input int which, input real length_ns = RESET_NS);
    case (which)
      0: rst_core_n = 1'b0;
      1: rst_link_n = 1'b0;
      default: rst_reg_n = 1'b0;
    endcase
    #(length_ns);
    case (which)
      0: rst_core_n = 1'b1;
      1: rst_link_n = 1'b1;
      default: rst_reg_n = 1'b1;
    endcase
  endtask

  // a write cut by rst_reg_n at a delay after the clk_reg edge that takes it
  task automatic cut_write(input bit [11:0] address, input bit [31:0] data, input real delay_ns);
    @(posedge clk_reg);
    #(REG_HOST_DELAY_NS);
    reg_req <= 1'b1;
    reg_write <= 1'b1;
    reg_addr <= address;
    reg_wdata <= data;
    reg_phase = 1;
    @(posedge clk_reg);
    #(delay_ns);
    fork
      pulse_reset(2);
      begin
        @(posedge clk_reg);
        #(REG_HOST_DELAY_NS);
        reg_req <= 1'b0;
        reg_phase = 0;
      end
    join
  endtask

  // first access after a reset, raised just after the first clk_reg edge
  task automatic access_after_reset(input bit [11:0] address = REG_ID);
    bit [31:0] value;
    bit [31:0] expected;
    bit lost;
    reg_call(1'b0, address, 32'd0, value, lost, REG_RESET_EXTRA_CYCLES);
    void'(model.read_expected(address, expected));
    if (lost)
      error("first read after reset lost");
    else if (value != expected)
      error($sformatf("first read after reset gives %08h at %03h, expected %08h", value, address, expected));
  endtask

  // One reset alone with the port idle, released between clk_reg edges, and
  // an ID read raised just after the first edge that follows.
  task automatic timed_access_after_reset(input int which, input real offset_ns);
    string name;
    int cycles;
    bit [31:0] expected;
    name = which == 0 ? "core" : "register";

    @(posedge clk_reg);
    #(offset_ns);
    pulse_reset(which);

    @(posedge clk_reg);
    #(REG_HOST_DELAY_NS);
    reg_req <= 1'b1;
    reg_write <= 1'b0;
    reg_addr <= REG_ID;
    reg_wdata <= 32'd0;
    reg_phase = 1;
    cycles = 0;
    do begin
      @(posedge clk_reg);
      #(REG_HOST_DELAY_NS);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles <= REG_ACCESS_CYCLES + REG_RESET_EXTRA_CYCLES);

    void'(model.read_expected(REG_ID, expected));
    if (reg_ack !== 1'b1)
      error($sformatf("no reg_ack for %0d cycles on the first read after a %s reset", cycles, name));
    else begin
      $display("%s reset: first read acknowledged %0d clk_reg cycles after its request", name, cycles);
      if (cycles > FIRST_ACCESS_CYCLES)
        error($sformatf("first read after a %s reset acknowledged %0d clk_reg cycles after its request, over %0d",
                        name, cycles, FIRST_ACCESS_CYCLES));
      if (reg_rdata != expected)
        error($sformatf("first read after a %s reset gives %08h, expected %08h", name, reg_rdata, expected));
    end

    reg_req <= 1'b0;
    reg_phase = 2;
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles <= REG_ACCESS_CYCLES) begin
      @(posedge clk_reg);
      #(REG_HOST_DELAY_NS);
      cycles++;
    end
    if (reg_ack !== 1'b0)
      error($sformatf("reg_ack stays high after the first read after a %s reset", name));
    reg_phase = 0;
  endtask

  task automatic check_reset_values();
    reg_read_checked(REG_RESERVE);
    reg_read_checked(slope_address(0, 9));
    reg_read_checked(intercept_address(3, 0));
    reg_read_checked(REG_ACCEPTED);
    check_flags(2'b00);
  endtask

  task automatic expect_no_frames(input real length_ns);
    int headers;
    headers = headers_seen;
    #(length_ns);
    if (headers_seen != headers)
      error($sformatf("%0d frames sent with no drain", headers_seen - headers));
  endtask

  // tests

  // Offers every queued hit at one a cycle from the first cycle in which all
  // ports are ready, with ready watched, until the queues are empty or no hit
  // has been accepted for idle_cycles.
  task automatic watched_burst(input int idle_cycles, input int limit_cycles);
    offer_enable = 1'b0;
    open_spill();
    wait_ready(40);
    clear_window();
    ready_watch = 1'b1;
    offer_enable = 1'b1;
    wait_sent(idle_cycles, limit_cycles);
    ready_watch = 1'b0;
  endtask

  task automatic report_rate(input string figure, input bit full_rate = 1'b1);
    $display("FIGURE %s %.2f", figure, required_rate());
    for (int partition = 0; partition < N_PARTITIONS; partition++) begin
      $display("%s: partition %0d accepted %0d hits in %0d cycles with ready required, %0d pages in use at the end",
               figure, partition, rate_accepted[partition], rate_cycles[partition], model.pages_in_use(partition));
      if (rate_cycles[partition] == 0)
        error($sformatf("partition %0d: no cycle measured for %s", partition, figure));
    end
    if (full_rate && required_rate() < 32.0)
      error($sformatf("%s %.2f, below 32", figure, required_rate()));
  endtask

  // Once no hit is in flight, ready stays low only while the free pages are
  // fewer than the margin, so a partition whose ports still hold hits has
  // filled its memory to the margin.
  task automatic check_filled(input string name, input int first = 0, input int last = N_PARTITIONS - 1);
    for (int partition = first; partition <= last; partition++) begin
      if (queued_in_partition(partition) == 0)
        error($sformatf("%s: ready never fell in partition %0d", name, partition));
      else if (PAGES - model.pages_in_use(partition) >= DEFAULT_MARGIN)
        error($sformatf("%s: partition %0d holds its ready low with %0d pages in use", name, partition,
                        model.pages_in_use(partition)));
    end
  endtask

  // Time-ordered slices of random length on every partition, below the
  // reserve, which the runs boundary, mixed and fill reach.
  task automatic test_workload();
    int slice_hits[$];
    write_curves(CURVES_FULL);
    for (int partition = 0; partition < N_PARTITIONS; partition++) begin
      slice_hits.delete();
      for (int slice = 0; slice < N_SLICES; slice++)
        slice_hits.push_back(N_SLICES == 32 ? random.range(10, 40) : random.range(20, 80));
      load_partition_ordered(partition, slice_hits, 0);
    end
    watched_burst(100, 4000);
    report_rate("ingest_hits_per_cycle");
    if (queued_hits() != 0)
      error($sformatf("workload: %0d hits not accepted below the reserve", queued_hits()));
    body_cycles = 0;
    hits_sent = 0;
    close_spill();
    fork
      finish_drain(drain_limit(model.batch_total()));
      check_counters(0, N_PORTS - 1, 1, 1'b0);
    join
    $display("FIGURE link_cycles_per_hit %.3f", real'(body_cycles) / real'(hits_sent));
    if (real'(body_cycles) > 2.0 * real'(hits_sent))
      error("link cycles per hit above 2");
    check_flags(2'b00);
  endtask

  // Time-ordered slices of at least 60 hits whose ends fall at every hit
  // position within a word and a page (length modulo 64), then a long slice
  // into the reserve. At 16 slices the 60 changes leave out positions 60 to
  // 63, which the run mixed covers.
  task automatic test_boundary();
    int slice_hits[$];
    int position;
    int changes;
    write_curves(CURVES_SHORT);
    changes = N_SLICES == 32 ? 16 : N_SLICES - 1;
    for (int partition = 0; partition < N_PARTITIONS; partition++) begin
      slice_hits.delete();
      for (int slice = 0; slice < changes; slice++) begin
        position = N_SLICES == 32 ? 16 * partition + slice : 4 * slice + partition;
        slice_hits.push_back(position < 60 ? position + HITS_PER_PAGE : position);
      end
      slice_hits.push_back(4000);
      load_partition_ordered(partition, slice_hits, 0);
    end
    watched_burst(100, 8000);
    report_rate("boundary_hits_per_cycle");
    check_filled("boundary");
    close_spill();
    drain_then_reset(1, 3);
  endtask

  // A slice stops one to seven hits short of its page end, a new slice
  // takes a page in the next cycle, and then eight hits of the first slice
  // arrive together, so that they meet the page end while no free page is
  // ready. The partitions take the seven points between them. Before the
  // spill ends, slice N_SLICES - 2 gets a single hit in partition 2 and
  // slice N_SLICES - 1 one hit in every partition, which hold no page.
  task automatic page_end_sweep();
    int point;
    open_spill();
    wait_ready(40);
    for (int round = 0; round < 2; round++) begin
      for (int partition = 0; partition < N_PARTITIONS; partition++) begin
        point = 4 * round + partition;
        if (point < 7)
          for (int hit = 0; hit < HITS_PER_PAGE - 7 + point; hit++)
            send(8 * partition + hit % 8, slice_timestamp(2 * point));
      end
      wait_sent(20, 1000);
      repeat (20) @(negedge clk_core);
      for (int partition = 0; partition < N_PARTITIONS; partition++)
        if (4 * round + partition < 7)
          send(8 * partition + 7, slice_timestamp(2 * (4 * round + partition) + 1));
      @(negedge clk_core);
      for (int partition = 0; partition < N_PARTITIONS; partition++)
        if (4 * round + partition < 7)
          for (int port = 8 * partition; port < 8 * partition + 8; port++)
            send(port, slice_timestamp(2 * (4 * round + partition)));
      wait_sent(20, 1000);
    end
    send(8 * 2 + 3, slice_timestamp(N_SLICES - 2));
    for (int partition = 0; partition < N_PARTITIONS; partition++)
      send(8 * partition + 6, slice_timestamp(N_SLICES - 1));
    wait_sent(20, 1000);
    close_spill();
    finish_drain(drain_limit(model.batch_total()));
  endtask

  // slice of a port (0 to 7) of a partition in one cycle of a mixed phase
  function automatic int mixed_slice(int phase, int partition, int cycle, int port);
    case (phase)
      // four slices of two ports each, whose pages fill together
      0: return (4 * partition + port / 2) % N_SLICES;
      // rotating groups of eight slices, each slice once in N_SLICES / 8 cycles
      1: return 8 * (cycle % (N_SLICES / 8)) + port;
      // ports 0 to 2 in one slice and 3 to 7 in the next, or a slice a port
      default:
        case (partition)
          0: return port < 3 ? 3 : 4;
          1: return port;
          2: return port < 3 ? 10 : 11;
          default: return N_SLICES - 8 + port;
        endcase
    endcase
  endfunction

  function automatic void load_mixed(int phase, int cycles, int partition);
    for (int cycle = 0; cycle < cycles; cycle++)
      for (int port = 0; port < 8; port++)
        send(8 * partition + port, slice_timestamp(mixed_slice(phase, partition, cycle, port)));
  endfunction

  // Ports in different slices at one hit a cycle, sustained until partition 0
  // (two slices) and partition 1 (rotating groups) reach their reserve, and
  // then time-ordered slices of 1 to 64 hits, so that a slice ends at every
  // position within a word and a page, and slices end with waiting hits when
  // the spill falls.
  task automatic test_mixed();
    int slice_hits[$];
    int odd_slices;
    write_curves(CURVES_SHORT);
    for (int partition = 0; partition < N_PARTITIONS; partition++) begin
      load_mixed(0, 40, partition);
      load_mixed(2, 40, partition);
      load_mixed(1, partition == 1 ? 440 : 48, partition);
      load_mixed(2, partition == 0 ? 400 : 0, partition);
    end
    watched_burst(100, 8000);
    report_rate("mixed_hits_per_cycle");
    check_filled("mixed", 0, 1);
    close_spill();
    drain_then_reset(1, 4);
    write_curves(CURVES_SHORT);

    for (int partition = 0; partition < N_PARTITIONS; partition++) begin
      slice_hits.delete();
      for (int slice = 0; slice < N_SLICES; slice++)
        slice_hits.push_back((partition * N_SLICES + slice) % HITS_PER_PAGE + 1);
      load_partition_ordered(partition, slice_hits, 0);
    end
    watched_burst(50, 2000);
    odd_slices = 0;
    for (int slice = 0; slice < N_SLICES; slice++)
      for (int partition = 0; partition < N_PARTITIONS; partition++)
        odd_slices += model.partition_count[partition][slice] % 2;
    $display("mixed: the spill falls with %0d slices holding a waiting hit", odd_slices);
    close_spill();
    finish_drain(drain_limit(model.batch_total()));
    check_flags(2'b00);
    page_end_sweep();
    check_counters(0, N_PORTS - 1, 5, 1'b1);
  endtask

  // Partition 1 is filled in time order with one port resting in every
  // cycle, so a slice mostly continues from an odd position. Its slices of
  // 1,025 hits close their pages full with one hit waiting when the reserve
  // is reached. The run boundary fills all four.
  task automatic test_fill();
    int slice_hits[$];
    int state;
    bit [31:0] status;
    repeat (5)
      slice_hits.push_back(1025);
    load_partition_ordered(1, slice_hits, 0);
    read_with_data(REG_RESERVE, 32'h0000_5A00);
    offer_enable = 1'b0;
    open_spill();
    wait_ready(40);
    skip_rotation = 1'b1;
    ready_watch = 1'b1;
    offer_enable = 1'b1;
    wait_sent(200, 6000);
    ready_watch = 1'b0;

    $display("fill: partition 1 accepted %0d hits in %0d pages", partition_accepted(1), model.pages_in_use(1));
    check_filled("fill", 1, 1);
    if (hit_ready[15:8] != 0)
      error($sformatf("hit_ready %08h with partition 1 full", hit_ready));
    read_status(state, status);
    if (state != STATE_SPILL || status[7:4] != 4'h2)
      error($sformatf("STATUS %08h with partition 1 below its reserve", status));
    close_spill();
    skip_rotation = 1'b0;

    // counters are checked while the link drains
    fork
      finish_drain(drain_limit(model.batch_total()));
      begin
        write_curves(CURVES_SPREAD);
        check_counters(0, N_PORTS - 1, 1, 1'b1);
      end
    join
    check_flags(2'b00);

    spill_over_old_rows();
    load_segments();
    spill_and_drain(2000);
    check_counters(0, N_PORTS - 1, 9, 1'b1);
  endtask

  // Rows written by the earlier spills still hold their hits. Pairs of ports
  // in one slice give three words a cycle with no hit left waiting, so each
  // hit must reach its SRAM within 8 cycles. Lone hits then wait in three
  // slices until the drain, and no drained hit may come from an earlier spill.
  task automatic spill_over_old_rows();
    bit [15:0] timestamp;

    // Hits still held on the ports from the last spill go in a spill of their
    // own. One of them alone in its slice would take a hit of the first pair
    // there and leave the other waiting, and so on through every later pair.
    if (hit_valid != 0)
      spill_and_drain(200);

    for (int partition = 0; partition < N_PARTITIONS; partition++)
      for (int cycle = 0; cycle < 48; cycle++)
        for (int pair = 0; pair < 3; pair++) begin
          timestamp = slice_timestamp((3 * cycle + pair + partition) % N_SLICES);
          send(8 * partition + 2 * pair, timestamp);
          send(8 * partition + 2 * pair + 1, timestamp);
        end
    offer_enable = 1'b0;
    open_spill();
    wait_ready(40);
    latency_watch = 1'b1;
    offer_enable = 1'b1;
    wait_sent(50, 2000);
    latency_watch = 1'b0;
    for (int partition = 0; partition < N_PARTITIONS; partition++)
      for (int slice = 1; slice < N_SLICES; slice += 5)
        send(8 * partition + 7, slice_timestamp(slice));
    wait_sent(50, 1000);
    close_spill();
    finish_drain(drain_limit(model.batch_total()));
    if (sram_monitors > 0 && latency_timed == 0)
      error("no hit timed from acceptance to its SRAM write");
  endtask

  // 32 slices of 60 hits in time order fit below the reserve, so every hit
  // is taken with ready high throughout.
  task automatic sixty_hit_slices(input int partitions);
    int slice_hits[$];
    repeat (N_SLICES)
      slice_hits.push_back(60);
    for (int partition = 0; partition < partitions; partition++)
      load_partition_ordered(partition, slice_hits, 0);
    watched_burst(50, 2000);
    for (int partition = 0; partition < partitions; partition++)
      if (ready_fell[partition] || queued_in_partition(partition) != 0)
        error($sformatf("partition %0d took %0d of %0d hits of 60-hit slices", partition,
                        partition_accepted(partition), 60 * N_SLICES));
    $display("60-hit slices: %.2f hits a cycle while ready was required", required_rate());
    close_spill();
    finish_drain(drain_limit(model.batch_total()));
  endtask

  // Pages stay within the reserve at both slice counts, so every hit offered
  // must be accepted. Slices of 65 hits make the last hit of one slice and
  // the first of the next ask for a new page in the same cycle.
  task automatic test_split();
    int heavy[$];
    int chained[$];
    int light[$];
    int paired[$];
    // at 16 slices the long slice is slice 12, whose chain closes nine pages
    if (N_SLICES == 16) begin
      repeat (12)
        heavy.push_back(100);
      heavy.push_back(600);
      heavy.push_back(100);
    end
    else begin
      heavy.push_back(600);
      repeat (9)
        heavy.push_back(100);
    end
    load_partition_ordered(0, heavy, 0);
    // partition 2 chains its last slice through the sixteen pages above
    // fifteen one-word slices
    if (N_SLICES == 16) begin
      repeat (N_SLICES - 1)
        chained.push_back(2);
      chained.push_back(16 * HITS_PER_PAGE);
      load_partition_ordered(2, chained, 0);
    end
    repeat (N_SLICES == 16 ? 16 : 28)
      light.push_back(8);
    load_partition_ordered(1, light, 0);
    if (N_SLICES == 32)
      load_partition_ordered(2, light, 4);
    repeat (N_SLICES == 16 ? 16 : 12)
      paired.push_back(HITS_PER_PAGE + 1);
    load_partition_ordered(3, paired, 0);
    open_spill();
    wait_sent(200, 4000);
    if (queued_hits() != 0)
      error($sformatf("%0d hits not accepted", queued_hits()));
    close_spill();
    finish_drain(drain_limit(model.batch_total()));
    check_counters(0, N_PORTS - 1, 1, 1'b0);
    check_counters(24, N_PORTS - 1, 1, 1'b1);
    check_flags(2'b00);
    skewed_levels();
    blocked_word();
    if (N_SLICES == 32)
      sixty_hit_slices(N_PARTITIONS);
  endtask

  // Partition 0 forms four words a cycle in lockstep, three of slice 4 and
  // one of slice 5, or of slice 1 in every fourth cycle. Slice 4 leaves
  // banks 3, 2, 1 and 0 in turn to the youngest word, so slice 5 fills
  // banks 1 to 3 only and slice 1 bank 0 only. After ten rounds both hold
  // Q open beside a P that is not full, and slice 4 has filled its second
  // open page from the oldest word of the window.
  task automatic skewed_levels();
    for (int round = 0; round < 10; round++)
      for (int cycle = 0; cycle < 4; cycle++)
        for (int port = 0; port < 8; port++)
          send(port, slice_timestamp(port < 6 ? 4 : (cycle == 3 ? 1 : 5)));
    offer_enable = 1'b0;
    open_spill();
    wait_ready(40);
    clear_window();
    offer_enable = 1'b1;
    wait_sent(50, 1000);

    // the bank order holds only while all eight ports are taken together
    if (partition_accepted(0) != 320 || window_last_cycle - window_first_cycle != 39)
      error($sformatf("skewed levels: %0d of 320 hits accepted in %0d cycles, not in 40",
                      partition_accepted(0), window_last_cycle - window_first_cycle + 1));
    close_spill();
    finish_drain(drain_limit(model.batch_total()));
  endtask

  // Offers the queued hits from the first cycle in which every port is
  // ready, and checks that the loaded partitions took all of them, each port
  // one a cycle over the given cycles, on which the bank order of the
  // stimulus rests.
  task automatic lockstep_spill(input string name, input int cycles, input int partitions);
    int offered[N_PARTITIONS];
    foreach (offered[partition])
      offered[partition] = queued_in_partition(partition);
    offer_enable = 1'b0;
    open_spill();
    wait_ready(40);
    clear_window();
    offer_enable = 1'b1;
    wait_sent(50, 1000);
    for (int partition = 0; partition < partitions; partition++)
      if (partition_accepted(partition) != offered[partition])
        error($sformatf("%s: partition %0d accepted %0d of %0d hits", name, partition,
                        partition_accepted(partition), offered[partition]));
    if (window_last_cycle - window_first_cycle != cycles - 1)
      error($sformatf("%s: hits taken in %0d cycles, not in %0d", name,
                      window_last_cycle - window_first_cycle + 1, cycles));
  endtask

  // Slice 9 fills P and Q in two banks, and its next word is blocked. In
  // partition 0 slice 8 takes two words a cycle on ports 0 to 3, and its even
  // levels leave banks 2 and 3 to ports 4 to 7 in even cycles. Slice 9 takes
  // one of them in every even cycle, so that its 33rd word is blocked in the
  // middle of the window, with the first word of slice 0 behind it. In
  // partition 1 slice 8 takes three words a cycle on ports 0 to 5 and leaves
  // bank 3 in every fourth cycle, where slice 9 comes last in the window and
  // is blocked at its 17th word. The other words rotate over thirteen slices
  // and stay below a full bank. Partition 3 repeats partition 1.
  //
  // Every slice first gets a waiting hit, which the pairs keep. Right after
  // the block, eight ports in eight slices form eight words in each of two
  // cycles, the most that the waiting hits allow. With the write slots lost
  // to the block the word buffer cannot take the second eight, so the pairing
  // stage holds while hits follow on ports 0 to 3 and pass the FIFOs.
  task automatic blocked_word();
    int others[$];
    int next_other;
    int cycles;
    int slice;
    bit middle;

    // a waiting hit in every slice
    for (int cycle = 0; cycle < 2; cycle++)
      for (int port = 0; port < N_PORTS; port++)
        if (port / 8 != 2)
          send(port, slice_timestamp(8 * cycle + port % 8));

    for (int other = 1; other < 16; other++)
      if (other != 8 && other != 9)
        others.push_back(other);
    next_other = 0;
    cycles = 2 * 4 * PAGE_ROWS + 1;
    for (int cycle = 0; cycle < cycles; cycle++)
      for (int partition = 0; partition < 2; partition++)
        for (int pair = 0; pair < 4; pair++) begin
          middle = partition == 0;
          if (pair < (middle ? 2 : 3))
            slice = 8;
          else if (middle ? (pair == 2 && cycle % 2 == 0) : cycle % 4 == 0)
            slice = 9;
          else if (middle && pair == 3 && cycle == cycles - 1)
            slice = 0;
          else begin
            slice = others[next_other % others.size()];
            next_other++;
          end
          send(8 * partition + 2 * pair, slice_timestamp(slice));
          send(8 * partition + 2 * pair + 1, slice_timestamp(slice));
          if (!middle) begin
            send(24 + 2 * pair, slice_timestamp(slice));
            send(24 + 2 * pair + 1, slice_timestamp(slice));
          end
        end

    // eight words in each of two cycles, then hits behind the hold
    for (int cycle = 0; cycle < 2; cycle++)
      for (int port = 0; port < N_PORTS; port++)
        if (port / 8 != 2)
          send(port, slice_timestamp(8 * cycle + port % 8));
    for (int port = 0; port < N_PORTS; port++)
      if (port / 8 != 2 && port % 8 < 4)
        for (int hit = 0; hit < 4; hit++)
          send(port, 16'((port % 8) * slice_span() + hit));
    lockstep_spill("blocked word", cycles + 8, N_PARTITIONS);
    close_spill();
    finish_drain(drain_limit(model.batch_total()));
  endtask

  // One hit is offered in each cycle around the spill fall, so that the
  // last one accepted can still sit in its port when the flush is judged.
  // Its slice is the first to be counted in the drain. The other partitions
  // stay empty, which lets them report their flush at once.
  task automatic flush_sweep();
    for (int partition = 0; partition < N_PARTITIONS; partition++)
      for (int offset = 1; offset <= 4; offset++) begin
        open_spill();
        wait_ready(40);
        @(negedge clk_core);
        spill = 1'b0;
        spill_fall_time = $realtime;
        drain_open = 1'b1;
        last_done = -1;
        first_header_pending = 1'b1;
        repeat (offset) @(negedge clk_core);
        send(8 * partition + 2 * offset - 1, slice_timestamp(0));
        repeat (READY_FALL_CYCLES + 2) @(negedge clk_core);
        finish_drain(drain_limit(model.batch_total()));
      end
  endtask

  task automatic test_fullrange();
    int port;
    write_curves(CURVES_SHORT);
    flush_sweep();
    port = 0;
    for (int slice = 0; slice < N_SLICES; slice++) begin
      send(port % N_PORTS, 16'(slice * slice_span()));
      send((port + 1) % N_PORTS, 16'(slice * slice_span() + slice_span() - 1));
      port += 2;
    end
    send(5, 16'h0000);
    send(6, 16'hFFFF);
    for (int port_index = 0; port_index < N_PORTS; port_index++)
      repeat (8)
        send(port_index, 16'(random.next()));
    open_spill();
    wait_sent(200, 4000);
    close_spill();
    for (int slice = 0; slice < N_SLICES; slice++)
      if (model.expected_count[slice] == 0)
        error($sformatf("slice %0d accepted no hit", slice));
    finish_drain(drain_limit(model.batch_total()));
    check_counters(0, N_PORTS - 1, 5, 1'b0);

    // intercepts at a rounding step
    write_curves(CURVES_ROUNDING);
    load_rounding();
    spill_and_drain(2000);
    check_counters(0, N_PORTS - 1, 7, 1'b0);
  endtask

  // Fifteen slices fill three pages and one word of a fourth. Then port 5
  // alone carries the last slice, which finds four pages, while the other
  // ports go on in slice 14. Words of port 5 that find no page discard two
  // of its hits at once.
  task automatic test_reserve0();
    int slice_hits[$];
    int state;
    bit [31:0] status;
    bit [31:0] flags;
    reg_write_checked(REG_RESERVE, 32'd0);
    reg_read_checked(REG_RESERVE);
    repeat (N_SLICES - 1)
      slice_hits.push_back(3 * HITS_PER_PAGE + 2);
    load_partition_ordered(0, slice_hits, 0);
    for (int hit = 0; hit < (PAGES - 4 * (N_SLICES - 1)) * HITS_PER_PAGE + 100; hit++)
      send(5, slice_timestamp(N_SLICES - 1));
    for (int port = 0; port < 8; port++)
      if (port != 5)
        repeat (40)
          send(port, slice_timestamp(N_SLICES - 2));
    watched_burst(200, 4000);
    $display("reserve0: %0d hits accepted, %0d left", spill_accepted, queued_hits());
    if (queued_hits() != 0)
      error($sformatf("%0d hits not accepted at a reserve of 0", queued_hits()));
    read_status(state, status);
    if (state != STATE_SPILL || status[7:4] != 0)
      error($sformatf("STATUS %08h at a reserve of 0 with partition 0 full", status));
    close_spill();
    fork
      finish_drain(drain_limit(model.batch_total()));
      check_curve_tables(0);
    join
    $display("reserve0: %0d hits counted as overflow, %0d of them from port 5", model.overflow_sum(),
             model.overflow_total[5]);
    if (model.overflow_total[5] < 2)
      error("no pair of port 5's hits discarded with a reserve of 0");
    check_counters(0, 7, 1, 1'b1);
    reg_read(REG_FLAGS, flags);
    if (flags[1] != 1'b1)
      error($sformatf("FLAGS %08h after discards", flags));
    reg_write_checked(REG_FLAGS, 32'h2);
    check_flags(2'b00);
    high_pages();
    reg_write_checked(REG_RESERVE, 32'(DEFAULT_RESERVE));
    load_random(4);
    spill_and_drain(2000);
    check_counters(0, 7, 7, 1'b1);
    exhaust_all();
  endtask

  // Pages above the default reserve are taken only at a low reserve.
  // Fourteen slices of one word each take the first pages, and then slices 0
  // and 1 chain side by side through all but the last two, two words a cycle
  // each, so that they open every second page. Every high page except the
  // tails is linked to a page other than the one after it, which the spill
  // before left in its link, and the drain reads every such link.
  task automatic high_pages();
    int chain_hits;
    reg_write_checked(REG_RESERVE, 32'd0);
    for (int slice = 2; slice < N_SLICES; slice++)
      repeat (2)
        send(slice % 8, slice_timestamp(slice));
    open_spill();
    wait_sent(50, 1000);

    chain_hits = ((PAGES - 2 - (N_SLICES - 2)) / 2 - 1) * HITS_PER_PAGE + 2;
    offer_enable = 1'b0;
    for (int hit = 0; hit < chain_hits; hit++)
      for (int slice = 0; slice < 2; slice++)
        send(4 * slice + hit % 4, 16'(slice * slice_span() + hit * (slice_span() - 1) / (chain_hits - 1)));
    @(negedge clk_core);
    offer_enable = 1'b1;
    wait_sent(200, 4000);
    if (queued_hits() != 0)
      error($sformatf("%0d hits not accepted below the last two pages", queued_hits()));
    close_spill();
    fork
      finish_drain(drain_limit(model.batch_total()));
      check_curve_tables(1);
    join
    check_counters(0, 7, 1, 1'b1);
    check_flags(2'b00);
  endtask

  // Every partition takes 80 pages of hits at a reserve of 0, so the last
  // slices find no page and every port discards. The stored hits are not
  // drained, and a core reset clears them.
  task automatic exhaust_all();
    int slice_hits[$];
    bit [31:0] value;
    longint discarded;
    longint stored;
    reg_write_checked(REG_RESERVE, 32'd0);
    repeat (N_SLICES)
      slice_hits.push_back(5 * HITS_PER_PAGE);
    for (int partition = 0; partition < N_PARTITIONS; partition++)
      load_partition_ordered(partition, slice_hits, 0);
    open_spill();
    wait_sent(200, 4000);
    if (queued_hits() != 0)
      error($sformatf("%0d hits not accepted at a reserve of 0", queued_hits()));
    repeat (20) @(negedge clk_core);
    for (int partition = 0; partition < N_PARTITIONS; partition++) begin
      stored = 0;
      for (int port = 8 * partition; port < 8 * partition + 8; port++) begin
        reg_read(REG_OVERFLOW + 12'(4 * port), value);
        discarded = longint'(value) - longint'(model.overflow_total[port]);
        if (discarded <= 0 || discarded > model.batch_accepted[port])
          error($sformatf("port %0d discarded %0d of %0d hits with memory exhausted",
                          port, discarded, model.batch_accepted[port]));
        stored += model.batch_accepted[port] - discarded;
      end
      if (stored > PAGES * HITS_PER_PAGE)
        error($sformatf("partition %0d holds %0d hits", partition, stored));
    end
    check_flags(2'b10);
    rst_core_n = 1'b0;
    #(RESET_NS / 2.0);
    spill = 1'b0;
    #(RESET_NS / 2.0);
    rst_core_n = 1'b1;
    access_after_reset();
    check_reset_values();
  endtask

  task automatic test_regs();
    bit [31:0] value;
    int state;
    bit [11:0] unused_addresses[7] = '{12'h014, 12'h0FC, 12'h150, 12'h17C, 12'h300, 12'h500, 12'hFFC};
    reg_read_checked(REG_ID);
    reg_read_checked(12'h003);
    reg_read(REG_STATUS, value);
    if (value[2:0] != STATE_IDLE || value[7:4] != 0)
      error($sformatf("STATUS %08h after reset", value));
    check_flags(2'b00);
    reg_read_checked(REG_RESERVE);

    // read-only and unused addresses
    reg_write_checked(REG_ID, 32'h1234_5678);
    reg_read_checked(REG_ID);
    reg_write_checked(REG_ACCEPTED + 12'h8, 32'h55);
    foreach (unused_addresses[index])
      reg_read_checked(unused_addresses[index]);
    reg_write_checked(12'h0FC, 32'hFFFF_FFFF);
    reg_read_checked(12'h0FC);

    // reserve
    reg_write_checked(REG_RESERVE | 12'h2, 32'hFFFF_FF2B);
    reg_read_checked(REG_RESERVE);
    reg_write_checked(REG_RESERVE, 32'(DEFAULT_RESERVE));
    reg_read_checked(REG_RESERVE);

    // curve tables
    for (int partition = 0; partition < N_PARTITIONS; partition++)
      for (int segment = 0; segment < 10; segment += 9) begin
        reg_write_checked(slope_address(partition, segment), random.next());
        reg_write_checked(intercept_address(partition, segment), random.next());
      end
    for (int partition = 0; partition < N_PARTITIONS; partition++)
      for (int segment = 0; segment < 10; segment += 9) begin
        reg_read_checked(slope_address(partition, segment));
        reg_read_checked(intercept_address(partition, segment));
      end

    // counters and status in a spill
    for (int port = 0; port < N_PORTS; port++)
      repeat (port + 1)
        send(port, 16'(random.next()));
    open_spill();
    wait_sent(200, 2000);
    read_status(state, value);
    if (state != STATE_SPILL || value[11:8] != 0)
      error($sformatf("STATUS %08h in a spill", value));
    close_spill();
    finish_drain(drain_limit(model.batch_total()));
    check_counters(0, N_PORTS - 1, 1, 1'b0);
    check_counters(0, N_PORTS - 1, 8, 1'b1);

    // spill during the drain
    load_burst(16);
    refused_spill_in_drain();
    reg_read(REG_FLAGS, value);
    if (value[1:0] != 2'b01)
      error($sformatf("FLAGS %08h after a refused spill", value));
    reg_write_checked(REG_FLAGS, 32'h0);
    check_flags(2'b01);
    reg_write_checked(REG_FLAGS, 32'h1);
    check_flags(2'b00);

    // clear
    reg_write_checked(REG_CLEAR, 32'h0);
    check_counters(0, N_PORTS - 1, 10, 1'b0);
    reg_write_checked(REG_CLEAR, 32'h1);
    check_counters(0, N_PORTS - 1, 3, 1'b0);
    load_random(4);
    spill_and_drain(2000);
    check_counters(0, N_PORTS - 1, 6, 1'b0);
    $display("FIGURE reg_access_cycles_max %0d", reg_cycles_max);
  endtask

  task automatic refused_spill_in_drain();
    bit [31:0] value;
    int state;
    int headers;
    open_spill();
    wait_sent(200, 2000);
    close_spill();
    headers = headers_seen;
    while (drain_open && headers_seen < headers + 2)
      @(negedge clk_link);
    read_status(state, value);
    if (state != STATE_DRAIN || value[11:8] != 4'hF || int'(value[16:12]) >= N_SLICES)
      error($sformatf("STATUS %08h in the drain", value));
    if (!drain_open)
      error("drain ended before the refused spill");
    for (int port = 0; port < N_PORTS; port++)
      send(port, 16'(random.next()));
    refusal_expected = 1'b1;
    @(negedge clk_core);
    spill = 1'b1;
    repeat (60) @(negedge clk_core);
    close_spill(1'b0);
    refusal_expected = 1'b0;
    finish_drain(drain_limit(model.batch_total()));
  endtask

  // At 32 slices only half of the slices fit two pages each below the
  // reserve, so the open-page spills use the lower sixteen.
  localparam int REOPENED_SLICES = 16;
  localparam int LONE_CYCLES = 4;
  localparam int PAIRED_CYCLES = 2 * (2 * PAGE_ROWS + 1);

  // Each slice is one of the paired slices in two of the four partitions.
  // The slice that leads the pairs is the lowest of the others, and the
  // rest take a few words each.
  function automatic void open_page_roles(int partition, output int leader, output int paired[$], output int lone[$]);
    bit is_paired;
    leader = -1;
    paired.delete();
    lone.delete();
    for (int slice = 0; slice < REOPENED_SLICES; slice++) begin
      is_paired = slice[partition / 2] == (partition % 2 == 0);
      if (is_paired)
        paired.push_back(slice);
      else if (leader < 0)
        leader = slice;
      else
        lone.push_back(slice);
    end
  endfunction

  // Ports 0 to 3 carry the leading slice, whose levels stay even, so that its
  // two words take banks 0 and 1 in one cycle and banks 2 and 3 in the next.
  // Ports 4 to 7 carry two paired slices in even cycles and two others in odd
  // ones, and each pair shares the two banks left. After 17 words a paired
  // slice has filled P in those two banks, left it empty in the others and
  // opened Q beside it. The core reset comes with every slice holding a chain
  // and half of them both open pages, and the spill after it puts two pages
  // into every slice, so that a chain or page left open would show in its
  // frames.
  task automatic reset_with_open_pages();
    int leader;
    int paired[$];
    int lone[$];
    int slice_hits[$];

    gap_percent = 0;
    for (int partition = 0; partition < N_PARTITIONS; partition++) begin
      open_page_roles(partition, leader, paired, lone);
      for (int cycle = 0; cycle < LONE_CYCLES; cycle++)
        for (int port = 0; port < 8; port++)
          send(8 * partition + port, slice_timestamp(lone[(4 * cycle + port / 2) % lone.size()]));
      for (int group = 0; group < paired.size() / 4; group++)
        for (int cycle = 0; cycle < PAIRED_CYCLES; cycle++)
          for (int port = 0; port < 8; port++)
            send(8 * partition + port,
                 slice_timestamp(port < 4 ? leader : paired[4 * group + 2 * (cycle % 2) + (port - 4) / 2]));
    end
    lockstep_spill("open pages", LONE_CYCLES + (REOPENED_SLICES / 2 / 4) * PAIRED_CYCLES, N_PARTITIONS);

    repeat (20) @(negedge clk_core);
    rst_core_n = 1'b0;
    #(RESET_NS / 2.0);
    spill = 1'b0;
    #(RESET_NS / 2.0);
    rst_core_n = 1'b1;
    access_after_reset();

    // two pages in every slice, in time order
    for (int partition = 0; partition < N_PARTITIONS; partition++) begin
      slice_hits.delete();
      for (int slice = 0; slice < REOPENED_SLICES; slice++)
        slice_hits.push_back(random.range(HITS_PER_PAGE + 16, 2 * HITS_PER_PAGE - 8));
      load_partition_ordered(partition, slice_hits, 0);
    end
    open_spill();
    wait_sent(200, 4000);
    if (queued_hits() != 0)
      error($sformatf("open pages: %0d hits not accepted after the core reset", queued_hits()));
    close_spill();
    finish_drain(drain_limit(model.batch_total()));
  endtask

  task automatic test_reset_core();
    bit [31:0] value;
    bit lost;
    int headers;

    // first read after a core reset alone
    timed_access_after_reset(0, 17.9);
    write_curves(CURVES_SHORT);

    // During a spill and a register access. Every port holds more hits than
    // it can take before the reset, so that hits are accepted up to the reset
    // and still offered in the first cycle after it.
    for (int port = 0; port < N_PORTS; port++)
      repeat (80)
        send(port, 16'(random.next()));
    gap_percent = 30;
    open_spill();
    repeat (30) @(negedge clk_core);
    fork
      begin
        reg_call(1'b0, REG_ID, 32'd0, value, lost);
        if (!lost)
          error("access through a core reset acknowledged");
      end
      begin
        repeat (3) @(posedge clk_reg);
        #3.1;
        if (core_cycle - window_last_cycle > 4)
          error($sformatf("no hit accepted in the %0d cycles before the core reset", core_cycle - window_last_cycle));
        rst_core_n = 1'b0;
        #(RESET_NS / 2.0);
        spill = 1'b0;
        #(RESET_NS / 2.0);
        rst_core_n = 1'b1;
      end
    join
    if (queued_hits() == 0)
      error("no hit offered after the core reset");
    access_after_reset();
    check_reset_values();
    expect_no_frames(1000);

    // the hits left over are not needed, only those held on the ports
    for (int port = 0; port < N_PORTS; port++)
      port_queue[port].delete();

    // during a drain
    for (int partition = 0; partition < N_PARTITIONS; partition++)
      reg_write_checked(slope_address(partition, 9), 32'd200);
    load_random(20);
    spill_accepted = 0;
    open_spill();
    wait_sent(200, 4000);
    close_spill();
    headers = headers_seen;
    while (drain_open && headers_seen < headers + N_SLICES / 2)
      @(negedge clk_link);
    repeat (3) @(posedge clk_link);
    #5.3;
    for (int port = 0; port < N_PORTS; port++)
      send(port, 16'(random.next()));
    pulse_reset(0);
    access_after_reset();
    expect_no_frames(1500);
    check_reset_values();
    if (offers_after_reset < 2)
      error($sformatf("hits offered in the first cycle after %0d of 2 core resets", offers_after_reset));

    // normal spill afterwards
    write_curves(CURVES_SHORT);
    load_random(16);
    gap_percent = 0;
    spill_and_drain(4000);
    check_counters(0, N_PORTS - 1, 4, 1'b0);
    check_flags(2'b00);

    reset_with_open_pages();
  endtask

  task automatic sweep_link_resets(input int first_offset, input int last_offset);
    int headers;
    for (int offset = first_offset; offset <= last_offset && drain_open; offset++) begin
      headers = headers_seen;
      while (drain_open && headers_seen == headers)
        @(negedge clk_link);
      if (!drain_open)
        break;
      repeat (offset) @(posedge clk_link);
      #3.7;
      pulse_reset(1);
    end
  endtask

  task automatic load_even(int hits_per_slice);
    int slice_hits[$];
    repeat (N_SLICES)
      slice_hits.push_back(hits_per_slice);
    for (int partition = 0; partition < N_PARTITIONS; partition++)
      load_partition_ordered(partition, slice_hits, 0);
  endtask

  // Frames of 8 hits take 19 link cycles and frames of 24 hits 51, so the
  // sweeps cover every cycle of a short frame and the tail of a long one,
  // where the link FIFO holds the end of one slice and the next header.
  task automatic test_reset_link();
    write_curves(CURVES_SHORT);

    // during a spill
    load_random(16);
    open_spill();
    repeat (20) @(negedge clk_core);
    pulse_reset(1);
    wait_sent(200, 4000);
    close_spill();
    finish_drain(drain_limit(model.batch_total()));

    load_even(2);
    open_spill();
    wait_sent(200, 4000);
    close_spill();
    sweep_link_resets(0, 22);
    finish_drain(drain_limit(model.batch_total()) + 30000.0);

    load_even(6);
    open_spill();
    wait_sent(200, 4000);
    close_spill();
    sweep_link_resets(40, 54);
    finish_drain(drain_limit(model.batch_total()) + 30000.0);
    $display("reset_link: %0d frames cut, %0d repeated", frames_cut, frames_repeated);
    if (frames_cut < 20)
      error($sformatf("only %0d frames cut by the sweeps", frames_cut));
    check_counters(0, N_PORTS - 1, 4, 1'b0);
    check_flags(2'b00);
  endtask

  // Table writes are cut between spills only, because a write in a spill
  // gives a hit either value.
  task automatic test_reset_reg();
    bit [31:0] value;
    bit [31:0] old_slope;
    bit [31:0] new_slope;
    bit [11:0] address;
    bit [31:0] data;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit lost;
    int headers;
    int cuts;

    // first read after a register reset alone
    timed_access_after_reset(2, 34.3);
    write_curves(CURVES_SHORT);

    // Reads cut in a spill, at every phase of the access. Two reads follow
    // each reset, so that every cut access starts from the reset levels of
    // the handshake toggles, and the first of them starts in the first or the
    // second clk_reg cycle, alternately. It does not read ID, which is what a
    // stray access after the reset would return.
    load_random(24);
    gap_percent = 50;
    open_spill();
    for (int delay = 1; delay <= 8; delay++)
      foreach (REG_RESET_OFFSETS[index]) begin
        fork
          reg_call(1'b0, REG_STATUS, 32'd0, value, lost);
          begin
            repeat (delay) @(posedge clk_reg);
            #(REG_RESET_OFFSETS[index]);
            pulse_reset(2);
          end
        join
        repeat ((delay + index) % 2) @(posedge clk_reg);
        access_after_reset(slope_address((delay + index) % N_PARTITIONS, 9));
        reg_read_checked(REG_ID);
      end
    wait_sent(200, 8000);
    close_spill();

    // a read cut in the drain
    headers = headers_seen;
    while (drain_open && headers_seen < headers + 3)
      @(negedge clk_link);
    fork
      reg_call(1'b0, REG_ID, 32'd0, value, lost);
      begin
        repeat (2) @(posedge clk_reg);
        #11.3;
        pulse_reset(2);
      end
    join
    access_after_reset(REG_RESERVE);
    finish_drain(drain_limit(model.batch_total()));

    // writes cut between spills
    for (int delay = 2; delay <= 8; delay += 3) begin
      address = slope_address(delay % 4, 9);
      old_slope = {16'd0, model.slope_table[delay % 4][9]};
      new_slope = random.next() & 32'hFFFF;
      fork
        reg_call(1'b1, address, new_slope, value, lost);
        begin
          repeat (delay) @(posedge clk_reg);
          #7.9;
          pulse_reset(2);
        end
      join
      access_after_reset(REG_RESERVE);
      if (!lost)
        model.write_register(address, new_slope);
      else begin
        reg_read(address, value);
        if (value != old_slope && value != new_slope)
          error($sformatf("slope reads %08h after a lost write, old %08h, new %08h", value, old_slope, new_slope));
        else
          model.write_register(address, value);
      end
    end

    // Writes cut in steps of an eighth of a core period, from two to four
    // periods after the clk_reg edge that takes reg_req. The request passes
    // two clk_core flops and then the request flop, so the core side holds it
    // in one of these cycles, and about half of the cuts fall inside it.
    cuts = reg_block_cuts;
    for (int step = 0; step < 16; step++) begin
      // RESERVE every fourth cut, curve entries of all four partitions between
      if (step % 4 == 0)
        address = REG_RESERVE;
      else
        address = curve_address((step + step / 4) % N_PARTITIONS, step + 4);
      void'(model.read_expected(address, old_value));
      data = random.next();
      new_value = address == REG_RESERVE ? {24'd0, data[7:0]} : {16'd0, data[15:0]};
      if (new_value == old_value) begin
        data ^= 32'd1;
        new_value ^= 32'd1;
      end

      cut_write(address, data, core_period * (2.0 + step / 8.0));
      access_after_reset(address == REG_RESERVE ? curve_address(step / 4, 0) : REG_RESERVE);

      reg_read(address, value);
      if (value != old_value && value != new_value)
        error($sformatf("register %03h reads %08h after a cut write, old %08h, new %08h", address, value, old_value, new_value));
      model.write_register(address, value);
      check_flags(2'b00);
    end

    // reserve back to its reset value, every curve entry against the model
    reg_write_checked(REG_RESERVE, DEFAULT_RESERVE);
    for (int partition = 0; partition < N_PARTITIONS; partition++)
      for (int entry = 0; entry < 20; entry++)
        reg_read_checked(curve_address(partition, entry));
    if (reg_block_monitors > 0) begin
      $display("reset_reg: %0d of 16 cut writes reset with the core side's request high", reg_block_cuts - cuts);
      if (reg_block_cuts - cuts < 4)
        error($sformatf("only %0d cut writes reset with the core side's request high", reg_block_cuts - cuts));
    end

    gap_percent = 0;
    load_random(8);
    spill_and_drain(2000);
    check_counters(0, N_PORTS - 1, 4, 1'b0);
    check_flags(2'b00);
  endtask

  task automatic test_resets_all();
    // together in a spill
    load_random(16);
    gap_percent = 20;
    open_spill();
    repeat (40) @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    rst_reg_n = 1'b0;
    spill = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    rst_reg_n = 1'b1;
    access_after_reset();
    check_reset_values();

    // staggered in a spill
    load_random(16);
    open_spill();
    repeat (40) @(negedge clk_core);
    fork
      pulse_reset(0);
      begin
        #37.1;
        pulse_reset(1);
      end
      begin
        #81.3;
        pulse_reset(2);
      end
      begin
        #20;
        spill = 1'b0;
      end
    join
    access_after_reset();
    expect_no_frames(1000);

    // staggered in a drain, the other order
    load_random(16);
    spill_accepted = 0;
    open_spill();
    wait_sent(200, 4000);
    close_spill();
    while (drain_open && headers_seen == 0)
      @(negedge clk_link);
    repeat (40) @(posedge clk_link);
    fork
      pulse_reset(2);
      begin
        #43.7;
        pulse_reset(1);
      end
      begin
        #97.9;
        pulse_reset(0);
      end
    join
    access_after_reset();
    expect_no_frames(1500);
    check_reset_values();

    // full spill and drain
    write_curves(CURVES_SHORT);
    gap_percent = 0;
    load_burst(16);
    load_random(8);
    spill_and_drain(4000);
    check_counters(0, N_PORTS - 1, 3, 1'b0);
    check_flags(2'b00);
  endtask

  task automatic test_random();
    write_curves(CURVES_RANDOM);
    for (int round = 0; round < 3; round++) begin
      gap_percent = random.range(0, 80);
      load_random(random.range(5, 30));
      open_spill();
      if (round == 2) begin
        repeat (random.range(20, 200)) @(negedge clk_core);
        $display("random: spill ends with %0d hits queued", queued_hits());
      end
      else
        wait_sent(300, 20000);
      close_spill();
      finish_drain(drain_limit(model.batch_total()));
    end
    check_counters(0, N_PORTS - 1, 2, 1'b0);
    check_flags(2'b00);
  endtask

  // Every port keeps time order, but port p carries slice (c + 6p) / 17 in
  // cycle c, so the ports change slice in different cycles. Words can be
  // blocked in this order, which the rate does not cover, so the rate is
  // measured here and not required. Every hit must still be stored once.
  task automatic test_skew();
    int position;
    write_curves(CURVES_SHORT);
    for (int cycle = 0; cycle < 17 * N_SLICES; cycle++)
      for (int port = 0; port < N_PORTS; port++) begin
        position = cycle + 6 * (port % 8);
        if (position < 17 * N_SLICES)
          send(port, 16'((position / 17) * slice_span() + (position % 17) * (slice_span() / 17)));
      end
    model.level_spread = 1'b1;
    rate_only = 1'b1;
    watched_burst(100, 20 * N_SLICES + 2000);
    report_rate("skew_hits_per_cycle", 1'b0);
    rate_only = 1'b0;
    model.level_spread = 1'b0;
    close_spill();
    fork
      finish_drain(drain_limit(model.batch_total()));
      check_counters(0, N_PORTS - 1, 1, 1'b1);
    join
    check_flags(2'b00);
  endtask

  task automatic test_smoke();
    write_curves(CURVES_SHORT);
    load_random(4);
    spill_and_drain(2000);
    check_counters(0, N_PORTS - 1, 8, 1'b1);
  endtask

  // main sequence
  initial begin
    int seed;
    string test_list;
    int comma;
    errors = 0;
    checks_on = 1'b0;
    gap_percent = 0;
    refusal_expected = 1'b0;
    drain_open = 1'b0;
    last_done = -1;
    first_header_pending = 1'b0;
    flush_ns_max = 0.0;
    reg_phase = 0;
    reg_cycles_max = 0;
    core_cycle = 0;
    link_cycle = 0;
    headers_seen = 0;
    frames_completed = 0;
    frames_cut = 0;
    frames_repeated = 0;
    body_cycles = 0;
    hits_sent = 0;
    spill_accepted = 0;
    offers_after_reset = 0;
    rate_only = 1'b0;
    clear_window();
    model.reset_core();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random = new(seed);
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    // power-on reset, the minimum length once the clocks run
    // scan_en starts high and is lowered here, under reset and before the
    // first clock edge, to give every synchronizer output a falling edge.
    // Edge-triggered reset models otherwise keep their start state until the
    // first clock, where silicon is cleared from power-up.
    #0.5;
    scan_en = 1'b0;
    #(10.0 + RESET_NS - 50.0 - 0.5);
    checks_on = 1'b1;
    #50;
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    rst_reg_n = 1'b1;
    access_after_reset();

    // a run may name several tests, separated by commas
    test_list = test_name;
    while (test_list.len() > 0) begin
      comma = 0;
      while (comma < test_list.len() && test_list[comma] != ",")
        comma++;
      run_test(test_list.substr(0, comma - 1));
      test_list = comma < test_list.len() ? test_list.substr(comma + 1, test_list.len() - 1) : "";
    end
    finish();
  end

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "mixed": test_mixed();
      "fill": test_fill();
      "split": test_split();
      "fullrange": test_fullrange();
      "reserve0": test_reserve0();
      "regs": test_regs();
      "reset_core": test_reset_core();
      "reset_link": test_reset_link();
      "reset_reg": test_reset_reg();
      "resets_all": test_resets_all();
      "random": test_random();
      "smoke": test_smoke();
      "skew": test_skew();
      "boundary": test_boundary();
      default: error($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    wait (errors >= 30);
    finish();
  end

  task automatic finish();
    if ((sram_monitors != 0 || $test$plusargs("sram_writes")) && sram_monitors != 4 * N_PARTITIONS)
      error($sformatf("%0d SRAM monitors, expected %0d", sram_monitors, 4 * N_PARTITIONS));
    if (sram_monitors == 0)
      $display("SRAM writes not checked in this build");
    else
      $display("SRAM writes: %0d monitors, %0d words, %0d partial, longest write latency %.1f cycles, %.1f over %0d timed hits",
             sram_monitors, sram_words, partial_words, latency_max, latency_max_timed, latency_timed);
    if ((reg_block_monitors != 0 || $test$plusargs("reg_block_inputs")) && reg_block_monitors != 1)
      error($sformatf("%0d register block monitors, expected 1", reg_block_monitors));
    if (reg_block_monitors == 0)
      $display("register block inputs not checked in this build");
    else
      $display("register block inputs: %0d register resets with request high, %0d changes between clk_core edges",
               reg_block_cuts, reg_block_changes);
    $display("FIGURE cycles %0d", core_cycle);
    $display("test %s: %0d frames, %0d hits sent, %0d errors, longest flush %.1f ns",
             test_name, frames_completed, hits_sent, errors, flush_ns_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // watchdog
  initial begin
    watchdog_ns = 3.0e6;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    error("watchdog");
    finish();
  end

endmodule
