module link_fifo (
  input  logic        clk_core,
  input  logic        write_rst_n,
  input  logic        link_up,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [33:0] write_entry,
  output logic        write_ready,
  input  logic        clk_link,
  input  logic        read_rst_n,
  output logic        read_valid,
  output logic [33:0] read_entry,
  output logic [4:0]  read_count,
  input  logic        read_pop
);

  localparam int DEPTH = 16;

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  logic [33:0] entries [DEPTH];
  logic [4:0]  write_binary;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray_synced;
  logic [4:0]  read_gray_delayed;
  logic [4:0]  write_binary_next;
  logic        push;
  logic [4:0]  read_binary;
  logic [4:0]  read_gray;
  logic [4:0]  write_gray_synced;
  logic [4:0]  read_binary_next;

  // write side

  sync_2ff #(.WIDTH(5)) u_read_gray_sync (
    .clk   (clk_core),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  // a link reset clears several bits of the read pointer at once, and a mix of old and new bits can pass the
  // synchronizer one cycle before link_up falls. one more stage lets link_up block the write side first.
  always_ff @(posedge clk_core or negedge write_rst_n) begin
    if (!write_rst_n) begin
      read_gray_delayed <= '0;
    end else begin
      read_gray_delayed <= read_gray_synced;
    end
  end

  assign write_ready = link_up && write_gray != {~read_gray_delayed[4:3], read_gray_delayed[2:0]};
  assign push = write_valid & write_ready;
  assign write_binary_next = write_binary + 5'(push);

  // a link reset clears the write side at a clock edge, so the arbiter never sees its state change between edges
  always_ff @(posedge clk_core or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (!link_up) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clock;
    logic [33:0] stored;

    clock_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (push && write_binary[3:0] == 4'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= write_entry;
    end

    assign entries[index] = stored;
  end

  // read side

  sync_2ff #(.WIDTH(5)) u_write_gray_sync (
    .clk   (clk_link),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  assign read_valid = write_gray_synced != read_gray;
  assign read_count = gray_to_binary(write_gray_synced) - read_binary;
  assign read_entry = entries[read_binary[3:0]];
  assign read_binary_next = read_binary + 5'(read_pop);

  always_ff @(posedge clk_link or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
