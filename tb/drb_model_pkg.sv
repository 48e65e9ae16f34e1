package drb_model_pkg;

`ifdef DRB_N_SLICES
  localparam int N_SLICES = `DRB_N_SLICES;
`else
  localparam int N_SLICES = 16;
`endif

  localparam int N_PORTS = 32;
  localparam int N_PARTITIONS = 4;
  localparam int PAGES = 64;
  localparam int HITS_PER_PAGE = 64;
  localparam int WORDS_PER_PAGE = 32;
  localparam int PAGE_ROWS = 8;

  // reserve: bits 6:0 margin in pages, bit 7 the slice term switched on
  localparam int DEFAULT_MARGIN = N_SLICES < 24 ? N_SLICES : 24;
  localparam int DEFAULT_RESERVE = 8'h80 | DEFAULT_MARGIN;

  // In time-ordered traffic of slices of 60 hits or more, ready stays high
  // while fewer pages than this are in use.
  localparam int ORDERED_PAGES = N_SLICES == 32 ? 35 : 43;

  // Hits accepted this many edges ago or earlier are taken as granted when
  // the bench bounds the hits in flight, a waiting hit aside. The latency
  // rule gives 8 and the word buffer up to 3 more at full rate.
  localparam int FLIGHT_EDGES = 16;

  // register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_FLAGS = 12'h008;
  localparam bit [11:0] REG_RESERVE = 12'h00C;
  localparam bit [11:0] REG_CLEAR = 12'h010;
  localparam bit [11:0] REG_SLOPE = 12'h100;
  localparam bit [11:0] REG_INTERCEPT = 12'h128;
  localparam bit [11:0] REG_ACCEPTED = 12'h400;
  localparam bit [11:0] REG_OVERFLOW = 12'h480;
  localparam bit [31:0] ID_VALUE = 32'h4452_4201;

  localparam int STATE_IDLE = 0;
  localparam int STATE_SPILL = 1;
  localparam int STATE_FLUSH = 2;
  localparam int STATE_DRAIN = 3;
  localparam int STATE_RELEASE = 4;

  function automatic bit [11:0] slope_address(int partition, int segment);
    return REG_SLOPE + 12'(partition * 'h80 + segment * 4);
  endfunction

  function automatic bit [11:0] intercept_address(int partition, int segment);
    return REG_INTERCEPT + 12'(partition * 'h80 + segment * 4);
  endfunction

  // hit fields

  // The bench puts the port number into channel bits 4:0 of every hit it
  // sends, so a drained hit names its port and partition. The port is XORed
  // with timestamp bits 4:0 so that every stored bit also carries random data.
  function automatic bit [39:0] make_hit(int port, bit [2:0] tag, bit [15:0] timestamp,
                                         bit [11:0] amplitude, bit [3:0] flags);
    return {tag, 5'(port) ^ timestamp[4:0], timestamp, amplitude, flags};
  endfunction

  function automatic int slice_of(bit [15:0] timestamp);
    if (N_SLICES == 32)
      return int'(timestamp[15:11]);
    return int'(timestamp[15:12]);
  endfunction

  function automatic int port_of_stored(bit [31:0] stored);
    return int'(stored[28:24] ^ stored[16:12]);
  endfunction

  function automatic int partition_of_stored(bit [31:0] stored);
    return port_of_stored(stored) / 8;
  endfunction

  // compression

  function automatic int segment_of(bit [11:0] amplitude);
    if (amplitude < 8)
      return 0;
    for (int bit_index = 11; bit_index >= 3; bit_index--)
      if (amplitude[bit_index])
        return bit_index - 2;
    return 0;
  endfunction

  function automatic bit [7:0] compress(bit [11:0] amplitude, bit [15:0] slope, bit [15:0] intercept);
    longint sum;
    longint shifted;
    sum = longint'(amplitude) * longint'(slope) + 64 * longint'($signed(intercept)) + 2048;
    shifted = sum >>> 12;
    if (shifted < 0)
      return 8'd0;
    if (shifted > 255)
      return 8'd255;
    return 8'(shifted);
  endfunction

  function automatic bit [31:0] pack_stored(bit [39:0] raw, bit [7:0] compressed);
    return {raw[39:32], raw[27:16], compressed, raw[3:0]};
  endfunction

  // SRAM writes, recorded by the monitor bound to each macro
  typedef struct {
    int partition;
    int bank;
    bit [8:0] address;
    bit [63:0] data;
    bit [63:0] mask;
    realtime time_ns;
  } sram_write_t;

  sram_write_t sram_writes[$];
  int sram_monitors;

  // digit after the first occurrence of prefix in an instance path
  function automatic int sram_place(string path, string prefix);
    for (int index = 0; index + prefix.len() < path.len(); index++)
      if (path.substr(index, index + prefix.len() - 1) == prefix)
        return path.getc(index + prefix.len()) - "0";
    return -1;
  endfunction

  // frames

  function automatic bit [15:0] crc16_word(bit [15:0] crc, bit [15:0] word);
    bit [15:0] next;
    next = crc ^ word;
    for (int step = 0; step < 16; step++)
      next = next[15] ? ((next << 1) ^ 16'h1021) : (next << 1);
    return next;
  endfunction

  function automatic bit [15:0] header0(int slice);
    return {8'hA5, 3'b000, 5'(slice)};
  endfunction

  function automatic bit [15:0] header1(int count);
    return {1'b0, 15'(count)};
  endfunction

  // Expected state of one drb, driven by what the bench sees at the ports.
  class drb_model;
    bit [15:0] slope_table[N_PARTITIONS][10];
    bit [15:0] intercept_table[N_PARTITIONS][10];
    int reserve;
    longint unsigned accepted_total[N_PORTS];
    longint unsigned overflow_total[N_PORTS];

    int unsigned expected_hits[N_SLICES][bit [31:0]];
    int expected_count[N_SLICES];
    int partition_count[N_PARTITIONS][N_SLICES];
    int batch_accepted[N_PORTS];
    bit batch_lossy;
    bit [31:0] received_hits[N_SLICES][$];
    bit slice_received[N_SLICES];
    bit overflow_flag;
    int unsigned earlier_hits[bit [31:0]];

    // Set for traffic whose bank levels can drift apart, where the bounds
    // below give no credit for free rows and allow one page more a slice.
    bit level_spread;

    function new();
      reset_core();
    endfunction

    function void clear_batch();
      for (int slice = 0; slice < N_SLICES; slice++) begin
        expected_hits[slice].delete();
        expected_count[slice] = 0;
        for (int partition = 0; partition < N_PARTITIONS; partition++)
          partition_count[partition][slice] = 0;
        received_hits[slice].delete();
        slice_received[slice] = 0;
      end
      for (int port = 0; port < N_PORTS; port++)
        batch_accepted[port] = 0;
      batch_lossy = 0;
    endfunction

    function void clear_counters();
      for (int port = 0; port < N_PORTS; port++) begin
        accepted_total[port] = 0;
        overflow_total[port] = 0;
      end
    endfunction

    function void reset_core();
      for (int partition = 0; partition < N_PARTITIONS; partition++)
        for (int segment = 0; segment < 10; segment++) begin
          slope_table[partition][segment] = 16'd0;
          intercept_table[partition][segment] = 16'd0;
        end
      reserve = DEFAULT_RESERVE;
      overflow_flag = 1'b0;
      earlier_hits.delete();
      clear_counters();
      clear_batch();
    endfunction

    function void write_register(bit [11:0] address, bit [31:0] data);
      bit [11:0] word_address;
      int offset;
      word_address = {address[11:2], 2'b00};
      if (word_address == REG_RESERVE)
        reserve = int'(data[7:0]);
      if (word_address == REG_CLEAR && data[0])
        clear_counters();
      if (word_address == REG_FLAGS && data[1])
        overflow_flag = 1'b0;
      if (word_address >= 12'h100 && word_address < 12'h300) begin
        offset = int'(word_address - 12'h100) % 'h80;
        if (offset < 'h28)
          slope_table[(word_address - 12'h100) / 'h80][offset / 4] = data[15:0];
        else if (offset < 'h50)
          intercept_table[(word_address - 12'h100) / 'h80][(offset - 'h28) / 4] = data[15:0];
      end
    endfunction

    // Returns 1 when the model knows the value that a read must return.
    function bit read_expected(bit [11:0] address, output bit [31:0] value);
      bit [11:0] word_address;
      int offset;
      word_address = {address[11:2], 2'b00};
      value = 32'd0;
      if (word_address == REG_ID) begin
        value = ID_VALUE;
        return 1;
      end
      if (word_address == REG_STATUS || word_address == REG_FLAGS || word_address == REG_CLEAR)
        return 0;
      if (word_address == REG_RESERVE) begin
        value = 32'(reserve);
        return 1;
      end
      if (word_address >= 12'h100 && word_address < 12'h300) begin
        offset = int'(word_address - 12'h100) % 'h80;
        if (offset < 'h28)
          value = {16'd0, slope_table[(word_address - 12'h100) / 'h80][offset / 4]};
        else if (offset < 'h50)
          value = {16'd0, intercept_table[(word_address - 12'h100) / 'h80][(offset - 'h28) / 4]};
        return 1;
      end
      if (word_address >= REG_ACCEPTED && word_address < REG_ACCEPTED + 12'h80) begin
        value = 32'(accepted_total[(word_address - REG_ACCEPTED) / 4]);
        return 1;
      end
      if (word_address >= REG_OVERFLOW && word_address < REG_OVERFLOW + 12'h80) begin
        value = 32'(overflow_total[(word_address - REG_OVERFLOW) / 4]);
        return 1;
      end
      return 1;
    endfunction

    function bit [31:0] stored_of(int port, bit [39:0] raw);
      int partition;
      int segment;
      bit [7:0] compressed;
      partition = port / 8;
      segment = segment_of(raw[15:4]);
      compressed = compress(raw[15:4], slope_table[partition][segment], intercept_table[partition][segment]);
      return pack_stored(raw, compressed);
    endfunction

    function void accept(int port, bit [39:0] raw);
      bit [31:0] stored;
      int slice;
      stored = stored_of(port, raw);
      slice = slice_of(raw[31:16]);
      accepted_total[port]++;
      batch_accepted[port]++;
      if (reserve[6:0] < DEFAULT_MARGIN || !reserve[7])
        batch_lossy = 1;
      if (expected_hits[slice].exists(stored))
        expected_hits[slice][stored]++;
      else
        expected_hits[slice][stored] = 1;
      expected_count[slice]++;
      partition_count[port / 8][slice]++;
    endfunction

    function int batch_total();
      int total = 0;
      for (int port = 0; port < N_PORTS; port++)
        total += batch_accepted[port];
      return total;
    endfunction

    // Checks a complete frame against the batch, and returns an empty
    // string when it matches.
    function string check_frame(int slice, int count, bit [31:0] hits[$]);
      int unsigned seen[bit [31:0]];
      int previous_partition;
      bit [31:0] stored;
      if (slice >= N_SLICES)
        return $sformatf("slice %0d out of range", slice);
      if (!batch_lossy && count != expected_count[slice])
        return $sformatf("slice %0d count %0d, expected %0d", slice, count, expected_count[slice]);
      if (batch_lossy && count > expected_count[slice])
        return $sformatf("slice %0d count %0d, more than the %0d accepted", slice, count, expected_count[slice]);
      previous_partition = 0;
      foreach (hits[index]) begin
        stored = hits[index];
        if (partition_of_stored(stored) < previous_partition)
          return $sformatf("slice %0d hit %0d %08h of partition %0d after partition %0d",
                           slice, index, stored, partition_of_stored(stored), previous_partition);
        previous_partition = partition_of_stored(stored);
        if (seen.exists(stored))
          seen[stored]++;
        else
          seen[stored] = 1;
        if (!expected_hits[slice].exists(stored) && earlier_hits.exists(stored))
          return $sformatf("slice %0d hit %0d %08h is from an earlier spill", slice, index, stored);
        if (!expected_hits[slice].exists(stored))
          return $sformatf("slice %0d hit %0d %08h not expected", slice, index, stored);
        if (seen[stored] > expected_hits[slice][stored])
          return $sformatf("slice %0d hit %08h seen %0d times, expected %0d",
                           slice, stored, seen[stored], expected_hits[slice][stored]);
      end
      return "";
    endfunction

    function void keep_frame(int slice, bit [31:0] hits[$]);
      received_hits[slice] = hits;
      slice_received[slice] = 1;
    endfunction

    // The last complete frame of every slice has been checked against the
    // batch, so what a port accepted and did not drain is its overflow. With
    // the reserve at its reset value nothing may be discarded. Returns the
    // ports that accepted hits, whose counters the caller then reads.
    function void close_batch(output string problems[$], output int ports[$]);
      int drained[N_PORTS];
      problems.delete();
      ports.delete();
      for (int port = 0; port < N_PORTS; port++)
        drained[port] = 0;
      for (int slice = 0; slice < N_SLICES; slice++) begin
        if (!slice_received[slice])
          problems.push_back($sformatf("no complete frame of slice %0d, which accepted %0d hits",
                                       slice, expected_count[slice]));
        for (int index = 0; index < received_hits[slice].size(); index++)
          drained[port_of_stored(received_hits[slice][index])]++;
      end
      for (int port = 0; port < N_PORTS; port++) begin
        if (batch_accepted[port] > 0)
          ports.push_back(port);
        if (drained[port] > batch_accepted[port])
          problems.push_back($sformatf("port %0d: %0d hits drained, %0d accepted", port, drained[port],
                                       batch_accepted[port]));
        else if (!batch_lossy && drained[port] != batch_accepted[port])
          problems.push_back($sformatf("port %0d: %0d of %0d accepted hits drained at the reset reserve", port,
                                       drained[port], batch_accepted[port]));
        else begin
          overflow_total[port] += longint'(batch_accepted[port] - drained[port]);
          if (drained[port] != batch_accepted[port])
            overflow_flag = 1'b1;
        end
      end
      for (int slice = 0; slice < N_SLICES; slice++)
        foreach (expected_hits[slice][stored])
          earlier_hits[stored] = 1;
      clear_batch();
    endfunction

    // Pages that the accepted hits of a partition fill once paired, one
    // chain a slice, in traffic whose slices keep their bank levels within
    // one of each other (time order, fixed or rotating slices at the ports).
    function int pages_in_use(int partition);
      int pages = 0;
      int words;
      for (int slice = 0; slice < N_SLICES; slice++) begin
        words = partition_count[partition][slice] / 2;
        pages += (words + WORDS_PER_PAGE - 1) / WORDS_PER_PAGE + int'(level_spread && words > 0);
      end
      return pages;
    endfunction

    // Rows a slice can still write into its open pages before one of them
    // can need a new page, for a slice of that many words whose bank levels
    // are within one of each other.
    function int rows_left(int words);
      int filled;
      filled = words % WORDS_PER_PAGE;
      if (filled == 0 || level_spread)
        return 0;
      return PAGE_ROWS - (filled + 3) / 4;
    endfunction

    // Upper bound of the reserve rule's need. Every hit accepted in the last
    // FLIGHT_EDGES edges, and one older hit of a slice with an odd count
    // before them, may still be in flight, and the older hits are written.
    // h - 2r only falls as more of a slice's words are written, so the
    // fewest written words give the largest need. The fill counts run one
    // cycle ahead of the counters, which takes one row more at most, so the
    // bound adds two hits.
    function int need_bound(int partition, int recent[N_SLICES]);
      int need = 0;
      int older;
      int excess;
      if (!reserve[7])
        return 0;
      for (int slice = 0; slice < N_SLICES; slice++) begin
        older = partition_count[partition][slice] - recent[slice];
        excess = recent[slice] + older % 2 + 2 - 2 * rows_left(older / 2);
        need += int'(excess >= 2) + int'(excess >= 18) + int'(excess >= 82);
      end
      return need;
    endfunction

    // The reserve rule keeps ready high while free >= margin + need. With
    // the pages in use and the need taken at their largest, ready that falls
    // while this holds falls before the reserve. Free pages are never below
    // 0, so RESERVE at 0 never lowers ready.
    function bit ready_required(int partition, int recent[N_SLICES]);
      int free_pages;
      free_pages = PAGES - pages_in_use(partition);
      if (free_pages < 0)
        free_pages = 0;
      return free_pages >= int'(reserve[6:0]) + need_bound(partition, recent);
    endfunction

    function longint unsigned overflow_sum();
      longint unsigned total = 0;
      for (int port = 0; port < N_PORTS; port++)
        total += overflow_total[port];
      return total;
    endfunction

  endclass

  class random_stream;
    int unsigned state;

    function new(int seed);
      state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction
  endclass

endpackage
