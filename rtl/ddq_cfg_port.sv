module ddq_cfg_port (
  input  logic        clk_cfg,
  input  logic        rst_n,
  input  logic        core_in_reset,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        req_toggle,
  output logic        req_write,
  output logic [7:0]  req_address,
  output logic [31:0] req_data,
  input  logic        ack_toggle,
  input  logic [31:0] ack_data
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    REPEAT,
    DONE
  } state_t;

  state_t state;
  logic   ack_sync;
  logic   ack_q;
  logic   settled;
  logic   request_load;

  // acknowledge toggle from clk_core
  ddq_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(clk_cfg),
    .rst_n(rst_n),
    .d(ack_toggle),
    .q(ack_sync)
  );

  // the extra flop on the acknowledge lets core_in_reset arrive first when a core reset clears the toggle.
  assign settled = (ack_q == req_toggle);
  assign request_load = rst_n && (state == IDLE) && !core_in_reset && cfg_req && settled;

  // held request
  // these have no reset and load only outside it, because the core may be taking them into a setting when
  // rst_cfg_n asserts. they change only with the request toggle, which the core sees through its synchronizer.
  always_ff @(posedge clk_cfg) begin
    if (request_load) begin
      req_write <= cfg_we;
      req_address <= cfg_addr;
      req_data <= cfg_wdata;
    end
  end

  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ack_q <= 1'b0;
      req_toggle <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      ack_q <= ack_sync;
      case (state)
        IDLE: begin
          if (core_in_reset) begin
            req_toggle <= 1'b0;
          end else if (request_load) begin
            req_toggle <= ~req_toggle;
            state <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (core_in_reset) begin
            req_toggle <= 1'b0;
            state <= REPEAT;
          end else if (settled) begin
            cfg_ack <= 1'b1;
            cfg_rdata <= ack_data;
            state <= DONE;
          end
        end

        // a core reset lost the access, so it is sent again once the core is back
        REPEAT: begin
          if (core_in_reset) begin
            req_toggle <= 1'b0;
          end else if (settled) begin
            req_toggle <= 1'b1;
            state <= WAIT_ACK;
          end
        end

        DONE: begin
          if (core_in_reset) begin
            req_toggle <= 1'b0;
          end
          if (!cfg_req) begin
            cfg_ack <= 1'b0;
            cfg_rdata <= '0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
