module compressor #(
  parameter  int N_SLICES = 16,
  localparam int SLICE_BITS = $clog2(N_SLICES)
) (
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic [39:0]           in_data,
  input  logic [9:0][15:0]      slope,
  input  logic [9:0][15:0]      intercept,
  output logic [1:0]            stage_count,
  output logic                  out_valid,
  output logic [31:0]           out_hit,
  output logic [SLICE_BITS-1:0] out_slice
);

  logic [7:0]            in_channel;
  logic [15:0]           in_timestamp;
  logic [11:0]           in_amplitude;
  logic [3:0]            in_flags;
  logic [9:0]            segment;
  logic [15:0]           segment_slope;
  logic [15:0]           segment_intercept;

  logic                  s1_valid;
  logic [7:0]            s1_channel;
  logic [11:0]           s1_timestamp;
  logic [SLICE_BITS-1:0] s1_slice;
  logic [3:0]            s1_flags;
  logic [11:0]           s1_amplitude;
  logic [15:0]           s1_slope;
  logic [15:0]           s1_intercept;

  logic                  s2_valid;
  logic [7:0]            s2_channel;
  logic [11:0]           s2_timestamp;
  logic [SLICE_BITS-1:0] s2_slice;
  logic [3:0]            s2_flags;
  logic [27:0]           s2_product;
  logic [15:0]           s2_intercept;

  logic signed [30:0]    sum;
  logic [7:0]            compressed;

  assign in_channel = in_data[39:32];
  assign in_timestamp = in_data[31:16];
  assign in_amplitude = in_data[15:4];
  assign in_flags = in_data[3:0];

  // segment by leading one
  always_comb begin
    segment[0] = in_amplitude[11:3] == 9'd0;
    for (int k = 1; k < 10; k++)
      segment[k] = in_amplitude[k + 2] && ((in_amplitude >> (k + 3)) == 12'd0);
  end

  always_comb begin
    segment_slope = '0;
    segment_intercept = '0;
    for (int k = 0; k < 10; k++) begin
      segment_slope = segment_slope | ({16{segment[k]}} & slope[k]);
      segment_intercept = segment_intercept | ({16{segment[k]}} & intercept[k]);
    end
  end

  // segment and coefficients
  always_ff @(posedge clk_core) begin
    s1_channel <= in_channel;
    s1_timestamp <= in_timestamp[11:0];
    s1_slice <= in_timestamp[15 -: SLICE_BITS];
    s1_flags <= in_flags;
    s1_amplitude <= in_amplitude;
    s1_slope <= segment_slope;
    s1_intercept <= segment_intercept;
  end

  // product
  always_ff @(posedge clk_core) begin
    s2_channel <= s1_channel;
    s2_timestamp <= s1_timestamp;
    s2_slice <= s1_slice;
    s2_flags <= s1_flags;
    s2_product <= s1_amplitude * s1_slope;
    s2_intercept <= s1_intercept;
  end

  // intercept, rounding and clamp
  assign sum = $signed({3'b000, s2_product}) + $signed({{9{s2_intercept[15]}}, s2_intercept, 6'd0}) + 31'sd2048;

  always_comb begin
    if (sum[30])
      compressed = 8'd0;
    else if (sum[29:20] != 10'd0)
      compressed = 8'd255;
    else
      compressed = sum[19:12];
  end

  always_ff @(posedge clk_core) begin
    out_hit <= {s2_channel, s2_timestamp, compressed, s2_flags};
    out_slice <= s2_slice;
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s2_valid <= s1_valid;
      out_valid <= s2_valid;
    end
  end

  assign stage_count = {1'b0, s1_valid} + {1'b0, s2_valid} + {1'b0, out_valid};

endmodule
