module drain_reader (
  input  logic            clk_core,
  input  logic            rst_n,
  input  logic            drain_start,
  input  logic            drain_ready,
  output logic [63:0]     drain_data,
  output logic            drain_valid,
  output logic            drain_half,
  output logic            drain_last,
  input  logic [5:0]      head_page,
  input  logic [5:0]      tail_page,
  input  logic [5:0]      tail_position,
  output logic [5:0]      chain_page,
  input  logic [5:0]      chain_next,
  output logic [3:0]      bank_read,
  output logic [8:0]      read_address,
  input  logic [3:0][63:0] read_data
);

  logic        active;
  logic [5:0]  page;
  logic [4:0]  word;
  logic        read_issue;
  logic        issued_last_cycle;
  logic [5:0]  last_position;
  logic        last_word;
  logic        last_half;

  logic        pending_valid;
  logic [1:0]  pending_bank;
  logic        pending_half;
  logic        pending_last;
  logic        capture_enable;
  logic [1:0]  capture_bank;
  logic        capture_half;
  logic        capture_last;
  logic [63:0] capture_data;

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_half;
  logic        skid_last;
  logic        output_free;
  logic [2:0]  words_held;

  assign last_position = tail_position - 6'd1;
  assign last_word = (page == tail_page) && (word == last_position[5:1]);
  assign last_half = last_word && tail_position[0];

  // reads go out at most every second cycle and only while the output
  // buffer can take every word already on its way
  assign words_held = {2'd0, drain_valid} + {2'd0, skid_valid} + {2'd0, pending_valid} + {2'd0, capture_enable};
  assign read_issue = active && !issued_last_cycle && (words_held < 3'd2);

  assign chain_page = page;
  assign read_address = {page, word[4:2]};

  always_comb begin
    bank_read = 4'd0;
    bank_read[word[1:0]] = read_issue;
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      page <= 6'd0;
      word <= 5'd0;
      issued_last_cycle <= 1'b0;
    end else begin
      issued_last_cycle <= read_issue;
      if (drain_start) begin
        active <= 1'b1;
        page <= head_page;
        word <= 5'd0;
      end else if (read_issue) begin
        if (last_word)
          active <= 1'b0;
        if (word == 5'd31)
          page <= chain_next;
        word <= word + 5'd1;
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
      pending_valid <= read_issue;
      pending_bank <= word[1:0];
      pending_half <= last_half;
      pending_last <= last_word;
      capture_enable <= pending_valid;
      capture_bank <= pending_bank;
      capture_half <= pending_half;
      capture_last <= pending_last;
    end
  end

  assign capture_data = read_data[capture_bank];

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
  for (genvar bank = 0; bank < 4; bank++) begin : g_read_spacing
    read_spacing : assert property (@(posedge clk_core) disable iff (!rst_n) bank_read[bank] |=> !bank_read[bank]);
  end

  capture_two_after_read : assert property (@(posedge clk_core) disable iff (!rst_n) capture_enable == $past(read_issue, 2));

endmodule
