module word_buffer #(
  parameter  int N_SLICES = 16,
  localparam int SLICE_BITS = $clog2(N_SLICES),
  localparam int DEPTH = N_SLICES / 2 + 8,
  localparam int OCCUPANCY_BITS = $clog2(DEPTH + 1),
  localparam int POINTER_BITS = $clog2(DEPTH),
  localparam int ENTRY_BITS = 64 + SLICE_BITS + 6,
  localparam int ROWS = DEPTH / 4
) (
  input  logic                                clk_core,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                word_write,
  input  logic [7:0]                          word_valid,
  input  logic [7:0][63:0]                    word_data,
  input  logic [7:0][SLICE_BITS-1:0]          word_slice,
  input  logic [7:0][5:0]                     word_ports,
  input  logic [4:0]                          remove,
  output logic [OCCUPANCY_BITS-1:0]           occupancy,
  output logic [7:0]                          new_valid,
  output logic [7:0][SLICE_BITS-1:0]          new_slice,
  output logic [3:0][SLICE_BITS-1:0]          stored_slice,
  output logic [1:0]                          window_turn,
  output logic [3:0][63:0]                    column_data,
  output logic [3:0][5:0]                     window_ports
);

  logic [POINTER_BITS-1:0]          read_pointer;
  logic [POINTER_BITS-1:0]          write_pointer;
  logic [7:0][2:0]                  word_rank;
  logic [3:0]                       appended;
  logic [3:0]                       word_count;
  logic [7:0][ENTRY_BITS-1:0]       word_entry;
  logic [7:0][ENTRY_BITS-1:0]       column_entry;
  logic [DEPTH-1:0]                 entry_write;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry;
  logic [POINTER_BITS-1:0]          read_pointer_next;
  logic [OCCUPANCY_BITS-1:0]        occupancy_next;
  logic [3:0][ROWS-1:0]             front_row;
  logic [3:0][ROWS-1:0]             behind_row;
  logic [3:0][5:0]                  column_ports;
  logic [3:0][SLICE_BITS-1:0]       column_slice;

  // slot after a step of 0 to 8 places around the ring
  function automatic logic [POINTER_BITS-1:0] wrap(logic [POINTER_BITS-1:0] pointer, logic [3:0] step);
    logic [POINTER_BITS:0] sum;
    sum = {1'b0, pointer} + (POINTER_BITS + 1)'(step);
    if (sum >= (POINTER_BITS + 1)'(DEPTH))
      sum = sum - (POINTER_BITS + 1)'(DEPTH);
    return sum[POINTER_BITS-1:0];
  endfunction

  // order of the new words
  always_comb begin
    word_count = 4'd0;
    for (int p = 0; p < 8; p++) begin
      word_rank[p] = word_count[2:0];
      word_count = word_count + 4'(word_valid[p]);
      word_entry[p] = {word_ports[p], word_slice[p], word_data[p]};
    end
  end

  assign appended = word_write ? word_count : 4'd0;

  always_comb begin
    for (int rank = 0; rank < 8; rank++) begin
      new_valid[rank] = word_count > 4'(rank);
      new_slice[rank] = '0;
      for (int p = 0; p < 8; p++)
        if (word_valid[p] && word_rank[p] == 3'(rank))
          new_slice[rank] = new_slice[rank] | word_slice[p];
    end
  end

  // Slot s sits in column s mod 8, and eight consecutive slots fill the
  // eight columns once, so each column takes at most one new word a cycle.
  always_comb begin
    for (int column = 0; column < 8; column++) begin
      column_entry[column] = '0;
      for (int p = 0; p < 8; p++)
        if (word_valid[p] && (write_pointer[2:0] + word_rank[p]) == 3'(column))
          column_entry[column] = column_entry[column] | word_entry[p];
    end
  end

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      logic [POINTER_BITS:0] offset;
      if (POINTER_BITS'(slot) >= write_pointer)
        offset = (POINTER_BITS + 1)'(slot) - {1'b0, write_pointer};
      else
        offset = (POINTER_BITS + 1)'(slot + DEPTH) - {1'b0, write_pointer};
      entry_write[slot] = word_write && (offset < (POINTER_BITS + 1)'(word_count));
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] value;

    clock_gate u_clock_gate (
      .clk         (clk_core),
      .enable      (entry_write[slot]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= column_entry[slot % 8];
    end

    assign entry[slot] = value;
  end

  // Window reads. Slot s lies in column s mod 4, so the four words of the
  // window lie in four columns, each read from one of its rows, and the
  // column of window word w is read_pointer + w mod 4.
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      int row;
      row = read_pointer / 4;
      if (column < read_pointer[1:0])
        row = (row + 1) % ROWS;
      front_row[column] = ROWS'(1) << row;
      behind_row[column] = ROWS'(1) << ((row + 1) % ROWS);
    end
  end

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      logic [ENTRY_BITS-1:0] front;
      logic [ENTRY_BITS-1:0] behind;
      front = '0;
      behind = '0;
      for (int row = 0; row < ROWS; row++) begin
        front = front | ({ENTRY_BITS{front_row[column][row]}} & entry[4 * row + column]);
        behind = behind | ({ENTRY_BITS{behind_row[column][row]}} & entry[4 * row + column]);
      end
      column_data[column] = front[63:0];
      column_ports[column] = front[ENTRY_BITS-1 -: 6];
      column_slice[column] = behind[64 +: SLICE_BITS];
    end
  end

  assign window_turn = read_pointer[1:0];

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      window_ports[position] = column_ports[2'(position) + window_turn];
      stored_slice[position] = column_slice[2'(position) + window_turn];
    end
  end

  // The run that leaves the window is known late in the cycle, so every
  // outcome is formed first and the run only selects one.
  always_comb begin
    read_pointer_next = '0;
    occupancy_next = '0;
    for (int count = 0; count < 5; count++) begin
      logic [OCCUPANCY_BITS-1:0] remaining;
      read_pointer_next = read_pointer_next | ({POINTER_BITS{remove[count]}} & wrap(read_pointer, 4'(count)));
      remaining = occupancy - OCCUPANCY_BITS'(count);
      if (word_write)
        remaining = remaining + OCCUPANCY_BITS'(word_count);
      occupancy_next = occupancy_next | ({OCCUPANCY_BITS{remove[count]}} & remaining);
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      occupancy <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      write_pointer <= wrap(write_pointer, appended);
      occupancy <= occupancy_next;
    end
  end

endmodule
