package drb_pkg;

  localparam logic [1:0] KIND_HIT = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  localparam logic [7:0] FRAME_MARK = 8'hA5;

  // a header entry carries the slice in bits 20:16 and the count in bits 14:0
  function automatic logic [33:0] header_entry(input logic [4:0] slice, input logic [14:0] count);
    return {KIND_HEADER, 11'd0, slice, 1'b0, count};
  endfunction

endpackage
