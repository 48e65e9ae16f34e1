module reg_port (
  input  logic        clk_reg,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [15:0] request_data,
  input  logic        response,
  input  logic [31:0] response_data
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    DONE
  } state_t;

  state_t      state;
  logic        held_write;
  logic [9:0]  held_address;
  logic [15:0] held_data;
  logic        request_toggle;
  logic        request_toggle_synced;
  logic        request_toggle_seen;
  logic        response_toggle;
  logic        response_toggle_synced;
  logic        response_toggle_seen;
  logic [31:0] response_hold;
  logic        pending;

  // register clock side
  sync_2ff u_response_sync (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (response_toggle),
    .q     (response_toggle_synced)
  );

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      state <= IDLE;
      held_write <= 1'b0;
      held_address <= '0;
      held_data <= '0;
      request_toggle <= 1'b0;
      response_toggle_seen <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      response_toggle_seen <= response_toggle_synced;
      case (state)
        IDLE: begin
          if (reg_req) begin
            held_write <= reg_write;
            held_address <= reg_addr[11:2];
            held_data <= reg_wdata[15:0];
            request_toggle <= ~request_toggle;
            state <= BUSY;
          end
        end

        BUSY: begin
          if (response_toggle_synced != response_toggle_seen) begin
            reg_rdata <= response_hold;
            reg_ack <= 1'b1;
            state <= DONE;
          end
        end

        DONE: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // core clock side
  sync_2ff u_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (request_toggle),
    .q     (request_toggle_synced)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_toggle_seen <= 1'b0;
      request <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
      pending <= 1'b0;
      response_toggle <= 1'b0;
      response_hold <= '0;
    end else begin
      request_toggle_seen <= request_toggle_synced;
      request <= request_toggle_synced != request_toggle_seen;
      if (request_toggle_synced != request_toggle_seen) begin
        request_write <= held_write;
        request_address <= held_address;
        request_data <= held_data;
        pending <= 1'b1;
      end

      // a response to an access begun before this side's reset is dropped
      if (response && pending) begin
        response_hold <= response_data;
        response_toggle <= ~response_toggle;
        pending <= 1'b0;
      end
    end
  end

endmodule
