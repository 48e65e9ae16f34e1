module reg_block #(
  parameter int N_SLICES = 16
) (
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic             request,
  input  logic             request_write,
  input  logic [9:0]       request_address,
  input  logic [15:0]      request_data,
  output logic             response,
  output logic [31:0]      response_data,
  input  logic [2:0]       spill_state,
  input  logic [4:0]       drain_slice,
  input  logic [3:0]       below_reserve,
  input  logic [3:0]       flush_done,
  input  logic             spill_refused,
  input  logic [3:0]       discard_seen,
  output logic [3:0]       cfg_write,
  output logic [4:0]       cfg_addr,
  output logic [15:0]      cfg_wdata,
  input  logic [3:0][15:0] cfg_rdata,
  output logic             counter_clear,
  output logic [3:0]       counter_select,
  input  logic [3:0][31:0] counter_value
);

  localparam logic [31:0] ID_VALUE = 32'h44524201;
  localparam logic [4:0] RESERVE_ENTRY = 5'd20;

  // margin of min(24, N_SLICES) pages, with the slice term on
  localparam int RESERVE_MARGIN = (N_SLICES >= 24) ? 24 : N_SLICES;
  localparam logic [7:0] RESERVE_RESET = {1'b1, 7'(RESERVE_MARGIN)};

  logic       busy;
  logic [1:0] step;
  logic       spill_refused_flag;
  logic       overflow_flag;
  logic [7:0] reserve;

  // address decode, on word addresses
  logic       select_id;
  logic       select_status;
  logic       select_flags;
  logic       select_reserve;
  logic       select_clear;
  logic       select_curve;
  logic       select_counter;
  logic [6:0] curve_offset;
  logic [1:0] curve_partition;
  logic [4:0] curve_entry;
  logic [1:0] counter_partition;

  assign select_id = request_address == 10'h000;
  assign select_status = request_address == 10'h001;
  assign select_flags = request_address == 10'h002;
  assign select_reserve = request_address == 10'h003;
  assign select_clear = request_address == 10'h004;

  // curve tables at 0x100 + 0x80 p + 4 k, slopes in entries 0 to 9 and intercepts in 10 to 19
  assign curve_offset = 7'(request_address - 10'h040);
  assign curve_partition = curve_offset[6:5];
  assign curve_entry = curve_offset[4:0];
  assign select_curve = request_address >= 10'h040 && request_address < 10'h0C0 && curve_entry < 5'd20;

  // counters at 0x400 + 4 n, overflow counters at 0x480 + 4 n
  assign select_counter = request_address[9:6] == 4'b0100;
  assign counter_partition = request_address[4:3];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      response <= 1'b0;
      response_data <= '0;
      cfg_write <= '0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
      counter_clear <= 1'b0;
      counter_select <= '0;
      reserve <= RESERVE_RESET;
    end else begin
      cfg_write <= '0;
      counter_clear <= 1'b0;
      response <= 1'b0;

      if (request) begin
        busy <= 1'b1;
        step <= '0;
        counter_select <= {request_address[5], request_address[2:0]};
        if (select_reserve) begin
          cfg_addr <= RESERVE_ENTRY;
          cfg_wdata <= {8'd0, request_data[7:0]};
        end else begin
          cfg_addr <= curve_entry;
          cfg_wdata <= request_data;
        end
        if (request_write) begin
          if (select_reserve) begin
            reserve <= request_data[7:0];
            cfg_write <= 4'b1111;
          end
          if (select_curve) begin
            cfg_write <= 4'b0001 << curve_partition;
          end
          counter_clear <= select_clear && request_data[0];
        end
      end

      // configuration and counter reads settle within two cycles of the select
      if (busy) begin
        step <= step + 2'd1;
        if (step == 2'd2) begin
          busy <= 1'b0;
          response <= 1'b1;
          if (select_id) begin
            response_data <= ID_VALUE;
          end else if (select_status) begin
            response_data <= {15'd0, drain_slice, flush_done, below_reserve, 1'b0, spill_state};
          end else if (select_flags) begin
            response_data <= {30'd0, overflow_flag, spill_refused_flag};
          end else if (select_reserve) begin
            response_data <= {24'd0, reserve};
          end else if (select_curve) begin
            response_data <= {16'd0, cfg_rdata[curve_partition]};
          end else if (select_counter) begin
            response_data <= counter_value[counter_partition];
          end else begin
            response_data <= '0;
          end
        end
      end
    end
  end

  // flags, write 1 to clear, where a new event wins over a clear in the same cycle
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      spill_refused_flag <= 1'b0;
      overflow_flag <= 1'b0;
    end else begin
      if (request && request_write && select_flags) begin
        spill_refused_flag <= spill_refused_flag & ~request_data[0];
        overflow_flag <= overflow_flag & ~request_data[1];
      end
      if (spill_refused) begin
        spill_refused_flag <= 1'b1;
      end
      if (|discard_seen) begin
        overflow_flag <= 1'b1;
      end
    end
  end

endmodule
