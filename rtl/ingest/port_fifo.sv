module port_fifo #(
  parameter  int N_SLICES = 16,
  localparam int SLICE_BITS = $clog2(N_SLICES)
) (
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic [31:0]           in_hit,
  input  logic [SLICE_BITS-1:0] in_slice,
  input  logic [1:0]            pipeline_count,
  input  logic                  take,
  output logic                  head_valid,
  output logic [31:0]           head_hit,
  output logic [SLICE_BITS-1:0] head_slice,
  output logic                  credit,
  output logic                  empty
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0]                 entry_clk;
  logic [DEPTH-1:0]                 entry_write;
  logic [DEPTH-1:0][31:0]           entry_hit;
  logic [DEPTH-1:0][SLICE_BITS-1:0] entry_slice;
  logic [1:0]                       write_pointer;
  logic [1:0]                       read_pointer;
  logic [2:0]                       count;
  logic                             write;
  logic                             pop;

  assign empty = count == 3'd0;

  // an empty fifo offers the compressor output directly
  assign head_valid = !empty || in_valid;
  assign head_hit = empty ? in_hit : entry_hit[read_pointer];
  assign head_slice = empty ? in_slice : entry_slice[read_pointer];

  assign write = in_valid && !(empty && take);
  assign pop = take && !empty;

  // the compressor never stalls, so a hit enters it only when the fifo
  // can hold it together with every hit already in the stages
  assign credit = (count + {1'b0, pipeline_count}) < 3'(DEPTH);

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    // the slot at the write pointer is free whenever a hit arrives. It is
    // written even when the hit bypasses, to keep the grant off the gate enable
    assign entry_write[entry] = in_valid && (write_pointer == 2'(entry));

    clock_gate u_clock_gate (
      .clk         (clk_core),
      .enable      (entry_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [31:0]           hit;
    logic [SLICE_BITS-1:0] slice;

    always_ff @(posedge entry_clk[entry]) begin
      hit <= in_hit;
      slice <= in_slice;
    end

    assign entry_hit[entry] = hit;
    assign entry_slice[entry] = slice;
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (write)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      if (write && !pop)
        count <= count + 3'd1;
      else if (!write && pop)
        count <= count - 3'd1;
    end
  end

endmodule
