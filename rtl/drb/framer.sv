module framer
  import drb_pkg::*;
(
  input  logic        clk_link,
  input  logic        rst_n,
  input  logic        entry_valid,
  input  logic [33:0] entry,
  input  logic [4:0]  entry_count,
  output logic        entry_pop,
  output logic [15:0] link_data,
  output logic        link_valid,
  output logic        link_control,
  output logic        frame_toggle
);

  typedef enum logic [2:0] {
    IDLE,
    HEADER0,
    HEADER1,
    WORD_HIGH,
    WORD_LOW
  } state_t;

  function automatic logic [15:0] crc_update(input logic [15:0] crc, input logic [15:0] word);
    logic [15:0] next = crc;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      if (next[15] ^ word[bit_index]) begin
        next = {next[14:0], 1'b0} ^ 16'h1021;
      end else begin
        next = {next[14:0], 1'b0};
      end
    end
    return next;
  endfunction

  state_t      state;
  logic [15:0] crc;
  logic        crc_sent;
  logic [1:0]  entry_kind;
  logic [14:0] header_count;
  logic [4:0]  entries_needed;
  logic        start;

  assign entry_kind = entry[33:32];
  assign header_count = entry[14:0];

  // start only with the whole frame or 12 entries queued, so that the core refills ahead of the link
  assign entries_needed = header_count < 15'd10 ? 5'(header_count) + 5'd2 : 5'd12;
  assign start = entry_valid && entry_kind == KIND_HEADER && entry_count >= entries_needed;

  always_comb begin
    entry_pop = 1'b0;
    case (state)
      HEADER1: entry_pop = 1'b1;
      WORD_HIGH: entry_pop = entry_valid && entry_kind == KIND_END;
      WORD_LOW: entry_pop = 1'b1;
      default: entry_pop = 1'b0;
    endcase
  end

  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      crc <= 16'hFFFF;
      crc_sent <= 1'b0;
      frame_toggle <= 1'b0;
      link_data <= '0;
      link_valid <= 1'b0;
      link_control <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          link_data <= '0;
          link_valid <= 1'b0;
          link_control <= 1'b0;
          crc <= 16'hFFFF;
          if (crc_sent) begin
            frame_toggle <= ~frame_toggle;
            crc_sent <= 1'b0;
          end
          if (start) begin
            state <= HEADER0;
          end
        end

        HEADER0: begin
          link_data <= {FRAME_MARK, 3'b000, entry[20:16]};
          link_valid <= 1'b1;
          link_control <= 1'b1;
          crc <= crc_update(crc, {FRAME_MARK, 3'b000, entry[20:16]});
          state <= HEADER1;
        end

        HEADER1: begin
          link_data <= {1'b0, header_count};
          crc <= crc_update(crc, {1'b0, header_count});
          state <= WORD_HIGH;
        end

        WORD_HIGH: begin
          if (!entry_valid) begin
            link_data <= '0;
            link_valid <= 1'b0;
            link_control <= 1'b0;
          end else if (entry_kind == KIND_END) begin
            link_data <= crc;
            link_valid <= 1'b1;
            link_control <= 1'b1;
            crc_sent <= 1'b1;
            state <= IDLE;
          end else begin
            link_data <= entry[31:16];
            link_valid <= 1'b1;
            link_control <= 1'b0;
            crc <= crc_update(crc, entry[31:16]);
            state <= WORD_LOW;
          end
        end

        WORD_LOW: begin
          link_data <= entry[15:0];
          crc <= crc_update(crc, entry[15:0]);
          state <= WORD_HIGH;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
