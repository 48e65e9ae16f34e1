module drain_reader (
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic             drain_start,
  input  logic [4:0]       drain_slice,
  output logic [4:0]       read_slice,
  input  logic             drain_ready,
  output logic [63:0]      drain_data,
  output logic             drain_valid,
  output logic             drain_half,
  output logic             drain_last,
  input  logic [5:0]       head_page,
  input  logic [6:0]       closed_pages,
  input  logic             p_valid,
  input  logic [5:0]       p_page,
  input  logic [3:0][7:0]  p_fill,
  input  logic             q_valid,
  input  logic [5:0]       q_page,
  input  logic [3:0][7:0]  q_fill,
  input  logic             waiting_valid,
  input  logic [31:0]      waiting_hit,
  output logic [5:0]       chain_page,
  input  logic [5:0]       chain_next,
  output logic [3:0]       bank_read,
  output logic [8:0]       read_address,
  input  logic [3:0][63:0] read_data
);

  typedef enum logic [1:0] {
    CLOSED,
    OPEN_P,
    OPEN_Q,
    WAITING
  } phase_t;

  logic            start;
  logic            active;
  phase_t          phase;
  logic [5:0]      page;
  logic [6:0]      pages_left;
  logic [2:0]      row;
  logic [1:0]      bank;
  logic [3:0][7:0] fill;
  logic            word_here;
  logic            word_later;
  logic            page_after;
  logic            step;
  logic            read_issue;
  logic            half_issue;
  logic            issued_last_cycle;
  logic            last_read;

  logic            pending_valid;
  logic [1:0]      pending_bank;
  logic            pending_half;
  logic            pending_last;
  logic            capture_enable;
  logic [1:0]      capture_bank;
  logic            capture_half;
  logic            capture_last;
  logic [63:0]     capture_data;

  logic            skid_valid;
  logic [63:0]     skid_data;
  logic            skid_half;
  logic            skid_last;
  logic            output_free;
  logic [2:0]      words_held;

  // rows of the page in hand: all of a closed page, up to the fill count of an open one
  always_comb begin
    case (phase)
      OPEN_P: fill = p_fill;
      OPEN_Q: fill = q_fill;
      default: fill = {4{8'hff}};
    endcase
  end

  always_comb begin
    word_here = fill[bank][row];
    word_later = 1'b0;
    for (int b = 0; b < 4; b++) begin
      if (b > int'(bank))
        word_later = word_later | fill[b][row];
      if (row != 3'd7)
        word_later = word_later | fill[b][row + 3'd1];
    end
    case (phase)
      CLOSED: page_after = (pages_left != 7'd1) || p_valid;
      OPEN_P: page_after = q_valid;
      default: page_after = 1'b0;
    endcase
    last_read = !word_later && !page_after && !waiting_valid;
  end

  // reads go out at most every second cycle and only while the output
  // buffer can take every word already on its way
  assign words_held = {2'd0, drain_valid} + {2'd0, skid_valid} + {2'd0, pending_valid} + {2'd0, capture_enable};
  assign read_issue = active && (phase != WAITING) && word_here && !issued_last_cycle && (words_held < 3'd2);
  assign half_issue = active && (phase == WAITING) && !issued_last_cycle && (words_held < 3'd2);
  assign step = active && (phase != WAITING) && (read_issue || !word_here);

  assign chain_page = page;
  assign read_address = {page, row};

  always_comb begin
    bank_read = 4'd0;
    bank_read[bank] = read_issue;
  end

  // The slice is taken at the start pulse and the walk begins one cycle
  // later, so that the slice tables are read through a registered index
  // rather than from the input port.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
      read_slice <= 5'd0;
    end else begin
      start <= drain_start;
      if (drain_start)
        read_slice <= drain_slice;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase <= CLOSED;
      page <= 6'd0;
      pages_left <= 7'd0;
      row <= 3'd0;
      bank <= 2'd0;
      issued_last_cycle <= 1'b0;
    end else begin
      issued_last_cycle <= read_issue || half_issue;
      if (start) begin
        active <= 1'b1;
        row <= 3'd0;
        bank <= 2'd0;
        pages_left <= closed_pages;
        if (closed_pages != 7'd0) begin
          phase <= CLOSED;
          page <= head_page;
        end else if (p_valid) begin
          phase <= OPEN_P;
          page <= p_page;
        end else begin
          phase <= WAITING;
        end
      end else if (half_issue) begin
        active <= 1'b0;
      end else if (step) begin
        if (word_later) begin
          bank <= bank + 2'd1;
          if (bank == 2'd3)
            row <= row + 3'd1;
        end else begin
          row <= 3'd0;
          bank <= 2'd0;
          if (phase == CLOSED && pages_left != 7'd1) begin
            page <= chain_next;
            pages_left <= pages_left - 7'd1;
          end else if (phase == CLOSED && p_valid) begin
            phase <= OPEN_P;
            page <= p_page;
          end else if (phase == OPEN_P && q_valid) begin
            phase <= OPEN_Q;
            page <= q_page;
          end else if (waiting_valid) begin
            phase <= WAITING;
          end else begin
            active <= 1'b0;
          end
        end
      end
    end
  end

  // read data is valid from about 6.5 ns after the falling edge and is
  // taken two rising edges after the read was issued
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_bank <= 2'd0;
      pending_half <= 1'b0;
      pending_last <= 1'b0;
      capture_enable <= 1'b0;
      capture_bank <= 2'd0;
      capture_half <= 1'b0;
      capture_last <= 1'b0;
    end else begin
      pending_valid <= read_issue || half_issue;
      pending_bank <= bank;
      pending_half <= half_issue;
      pending_last <= half_issue || (read_issue && last_read);
      capture_enable <= pending_valid;
      capture_bank <= pending_bank;
      capture_half <= pending_half;
      capture_last <= pending_last;
    end
  end

  // the hit that waited for a partner follows the slice's last SRAM word
  assign capture_data = capture_half ? {32'd0, waiting_hit} : read_data[capture_bank];

  // output register and one skid word
  assign output_free = !drain_valid || drain_ready;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_half <= 1'b0;
      drain_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_half <= 1'b0;
      skid_last <= 1'b0;
    end else begin
      if (output_free) begin
        if (skid_valid) begin
          drain_valid <= 1'b1;
          drain_half <= skid_half;
          drain_last <= skid_last;
        end else begin
          drain_valid <= capture_enable;
          drain_half <= capture_half;
          drain_last <= capture_last;
        end
      end
      if (capture_enable && (skid_valid || !output_free)) begin
        skid_valid <= 1'b1;
        skid_half <= capture_half;
        skid_last <= capture_last;
      end else if (output_free) begin
        skid_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (output_free)
      drain_data <= skid_valid ? skid_data : capture_data;
    if (capture_enable && (skid_valid || !output_free))
      skid_data <= capture_data;
  end

  // read timing checks
  for (genvar b = 0; b < 4; b++) begin : g_read_spacing
    read_spacing : assert property (@(posedge clk_core) disable iff (!rst_n) bank_read[b] |=> !bank_read[b]);
  end

  capture_two_after_read : assert property (@(posedge clk_core) disable iff (!rst_n) (capture_enable && !capture_half) == $past(read_issue, 2));

endmodule
