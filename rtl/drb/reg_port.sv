module reg_port (
  input  logic        clk_reg,
  input  logic        reg_rst_n,
  input  logic        reg_core_rst_n,
  input  logic        reg_up,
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
  logic        answered;
  logic [31:0] response_hold;

  // register clock side
  sync_2ff u_response_sync (
    .clk   (clk_reg),
    .rst_n (reg_core_rst_n),
    .d     (response_toggle),
    .q     (response_toggle_synced)
  );

  // every request toggle is answered by one response toggle, so the two agree exactly when no access is running in the core domain
  assign answered = response_toggle_synced == request_toggle;

  // the register reset reaches the state machine only through reg_up, at a clock edge. the toggle and the held
  // request are cleared by the core reset alone, because the core domain samples them. an access already handed
  // to the core domain therefore completes there, and the next one waits for its response.
  always_ff @(posedge clk_reg or negedge reg_core_rst_n) begin
    if (!reg_core_rst_n) begin
      state <= IDLE;
      held_write <= 1'b0;
      held_address <= '0;
      held_data <= '0;
      request_toggle <= 1'b0;
    end else if (!reg_up) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req && answered) begin
            held_write <= reg_write;
            held_address <= reg_addr[11:2];
            held_data <= reg_wdata[15:0];
            request_toggle <= ~request_toggle;
            state <= BUSY;
          end
        end

        BUSY: begin
          if (answered) begin
            state <= DONE;
          end
        end

        DONE: begin
          if (!reg_req) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // port outputs, cleared at once by either reset
  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (state == BUSY && answered) begin
        reg_rdata <= response_hold;
        reg_ack <= 1'b1;
      end
      if (state == DONE && !reg_req) begin
        reg_ack <= 1'b0;
      end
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
      response_toggle <= 1'b0;
      response_hold <= '0;
    end else begin
      request_toggle_seen <= request_toggle_synced;
      request <= request_toggle_synced != request_toggle_seen;
      if (request_toggle_synced != request_toggle_seen) begin
        request_write <= held_write;
        request_address <= held_address;
        request_data <= held_data;
      end

      if (response) begin
        response_hold <= response_data;
        response_toggle <= ~response_toggle;
      end
    end
  end

endmodule
