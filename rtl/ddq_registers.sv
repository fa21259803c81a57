module ddq_registers (
  input  logic             clk_free,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             cfg_in_reset,

  input  logic             req_toggle,
  input  logic             req_write,
  input  logic [7:0]       req_address,
  input  logic [31:0]      req_data,
  output logic             ack_toggle,
  output logic [31:0]      ack_data,
  output logic             busy,

  output logic [2:0]       accept,
  output logic [15:0]      sweep_interval,
  output logic [2:0]       max_age,
  output logic [5:0]       desc_limit [3],
  output logic [7:0]       cell_limit [3],
  output logic [15:0]      il_seq,
  input  logic             il_seq_next,

  input  logic             clear_done,
  input  logic [8:0]       free_cells,
  input  logic [6:0]       free_descs,

  input  logic             rx_frames [3],
  input  logic             rx_bad [3],
  input  logic             rx_drop [3],
  input  logic             discard [3],
  input  logic             tx_frames [3],
  input  logic             drop_limit [3],
  input  logic             collision,
  input  logic             no_buffer,
  input  logic             rx_timeout [3],
  input  logic             tx_abort [3]
);

  localparam int COUNTERS = 22;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_SWEEP_INTERVAL = 8'h02;
  localparam logic [7:0] ADDR_MAX_AGE = 8'h03;
  localparam logic [7:0] ADDR_LIMIT_A = 8'h04;
  localparam logic [7:0] ADDR_IL_SEQ = 8'h07;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_COUNTERS = 8'h10;

  logic        request_sync;
  logic        request_q;
  logic        request_seen;
  logic        access;
  logic        write;
  logic [31:0] read_data;

  // request toggle from clk_cfg
  ddq_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk_free),
    .rst_n(rst_n),
    .d(req_toggle),
    .q(request_sync)
  );

  // the synchronized toggle takes one more flop, so a cfg reset is seen through cfg_in_reset no later than the
  // toggle change it causes, and never passes as a request.
  assign access = (request_q != request_seen) && !cfg_in_reset;
  assign write = access && req_write;
  assign busy = (request_sync != request_seen);

  // write selects
  // The address decode is registered as the toggle reaches request_q, a cycle before the access, so the
  // write enables come from flops.
  logic                select_load;
  logic                control_select;
  logic                sweep_select;
  logic                age_select;
  logic [2:0]          limit_select;
  logic                il_seq_select;
  logic [COUNTERS-1:0] counter_select;

  assign select_load = (request_sync != request_q);

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      control_select <= 1'b0;
      sweep_select <= 1'b0;
      age_select <= 1'b0;
      limit_select <= '0;
      il_seq_select <= 1'b0;
      counter_select <= '0;
    end else if (select_load) begin
      control_select <= (req_address == ADDR_CONTROL);
      sweep_select <= (req_address == ADDR_SWEEP_INTERVAL);
      age_select <= (req_address == ADDR_MAX_AGE);
      for (int p = 0; p < 3; p++) begin
        limit_select[p] <= (req_address == ADDR_LIMIT_A + 8'(p));
      end
      il_seq_select <= (req_address == ADDR_IL_SEQ);
      for (int k = 0; k < COUNTERS; k++) begin
        counter_select[k] <= (req_address == ADDR_COUNTERS + 8'(k));
      end
    end
  end

  // event pulses
  // Every increment is registered here to keep the units' pulse logic off the counter adders. A counter
  // therefore counts an event one cycle after its pulse, so the increment that meets a write comes from a
  // pulse in the cycle before the write.
  logic rx_frames_q [3];
  logic rx_bad_q [3];
  logic rx_drop_q [3];
  logic discard_q [3];
  logic tx_frames_q [3];
  logic drop_limit_q [3];
  logic rx_timeout_q [3];
  logic tx_abort_q [3];
  logic collision_q;
  logic no_buffer_q;
  logic il_seq_next_q;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 3; p++) begin
        rx_frames_q[p] <= 1'b0;
        rx_bad_q[p] <= 1'b0;
        rx_drop_q[p] <= 1'b0;
        discard_q[p] <= 1'b0;
        tx_frames_q[p] <= 1'b0;
        drop_limit_q[p] <= 1'b0;
        rx_timeout_q[p] <= 1'b0;
        tx_abort_q[p] <= 1'b0;
      end
      collision_q <= 1'b0;
      no_buffer_q <= 1'b0;
      il_seq_next_q <= 1'b0;
    end else begin
      for (int p = 0; p < 3; p++) begin
        rx_frames_q[p] <= rx_frames[p];
        rx_bad_q[p] <= rx_bad[p];
        rx_drop_q[p] <= rx_drop[p];
        discard_q[p] <= discard[p];
        tx_frames_q[p] <= tx_frames[p];
        drop_limit_q[p] <= drop_limit[p];
        rx_timeout_q[p] <= rx_timeout[p];
        tx_abort_q[p] <= tx_abort[p];
      end
      collision_q <= collision;
      no_buffer_q <= no_buffer;
      il_seq_next_q <= il_seq_next;
    end
  end

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      request_seen <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      request_q <= request_sync;
      if (cfg_in_reset) begin
        request_seen <= 1'b0;
        ack_toggle <= 1'b0;
      end else if (access) begin
        request_seen <= request_q;
        ack_toggle <= ~ack_toggle;
      end
    end
  end

  // The read data has no reset, because the clk_cfg side may still take it up to three of its cycles after a
  // core reset asserts. It is loaded with every access, before the acknowledge toggle can be seen.
  always_ff @(posedge clk_free) begin
    if (access) begin
      ack_data <= req_write ? 32'd0 : read_data;
    end
  end

  // settings
  logic [2:0]      control_value;
  logic [15:0]     sweep_value;
  logic [2:0]      age_value;
  logic [2:0][13:0] limit_value;

  ddq_setting #(
    .WIDTH(3),
    .RESET_VALUE(3'b111)
  ) u_control (
    .clk(clk_free),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .write(write && control_select),
    .write_data(req_data[2:0]),
    .value(control_value)
  );

  ddq_setting #(
    .WIDTH(16),
    .RESET_VALUE(16'h0400)
  ) u_sweep_interval (
    .clk(clk_free),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .write(write && sweep_select),
    .write_data(req_data[15:0]),
    .value(sweep_value)
  );

  ddq_setting #(
    .WIDTH(3),
    .RESET_VALUE(3'd4)
  ) u_max_age (
    .clk(clk_free),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .write(write && age_select),
    .write_data(req_data[2:0]),
    .value(age_value)
  );

  for (genvar p = 0; p < 3; p++) begin : g_limit
    ddq_setting #(
      .WIDTH(14),
      .RESET_VALUE({8'h80, 6'h20})
    ) u_limit (
      .clk(clk_free),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .write(write && limit_select[p]),
      .write_data({req_data[15:8], req_data[5:0]}),
      .value(limit_value[p])
    );

    assign desc_limit[p] = limit_value[p][5:0];
    assign cell_limit[p] = limit_value[p][13:6];
  end

  assign accept = control_value;
  assign sweep_interval = sweep_value;
  assign max_age = age_value;

  // interlink sequence number
  ddq_counter #(
    .WIDTH(16),
    .SOURCES(1)
  ) u_il_seq (
    .clk(clk_free),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .write(write && il_seq_select),
    .write_data(req_data[15:0]),
    .events(il_seq_next_q),
    .value(il_seq)
  );

  // counters
  logic [COUNTERS-1:0]       counter_write;
  logic [COUNTERS-1:0][31:0] counter_value;

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter_write
    assign counter_write[k] = write && counter_select[k];
  end

  for (genvar p = 0; p < 3; p++) begin : g_lane
    ddq_counter u_rx_frames (
      .clk(clk_free),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .write(counter_write[p]),
      .write_data(req_data),
      .events(rx_frames_q[p]),
      .value(counter_value[p])
    );

    ddq_counter u_rx_bad (
      .clk(clk_free),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .write(counter_write[3 + p]),
      .write_data(req_data),
      .events(rx_bad_q[p]),
      .value(counter_value[3 + p])
    );

    ddq_counter u_rx_drop (
      .clk(clk_free),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .write(counter_write[6 + p]),
      .write_data(req_data),
      .events(rx_drop_q[p]),
      .value(counter_value[6 + p])
    );

    ddq_counter u_discard (
      .clk(clk_free),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .write(counter_write[9 + p]),
      .write_data(req_data),
      .events(discard_q[p]),
      .value(counter_value[9 + p])
    );

    ddq_counter u_tx_frames (
      .clk(clk_free),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .write(counter_write[12 + p]),
      .write_data(req_data),
      .events(tx_frames_q[p]),
      .value(counter_value[12 + p])
    );

    ddq_counter u_drop_limit (
      .clk(clk_free),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .write(counter_write[15 + p]),
      .write_data(req_data),
      .events(drop_limit_q[p]),
      .value(counter_value[15 + p])
    );
  end

  ddq_counter u_collision (
    .clk(clk_free),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .write(counter_write[18]),
    .write_data(req_data),
    .events(collision_q),
    .value(counter_value[18])
  );

  ddq_counter u_no_buffer (
    .clk(clk_free),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .write(counter_write[19]),
    .write_data(req_data),
    .events(no_buffer_q),
    .value(counter_value[19])
  );

  ddq_counter #(
    .SOURCES(3)
  ) u_rx_timeout (
    .clk(clk_free),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .write(counter_write[20]),
    .write_data(req_data),
    .events({rx_timeout_q[2], rx_timeout_q[1], rx_timeout_q[0]}),
    .value(counter_value[20])
  );

  ddq_counter #(
    .SOURCES(3)
  ) u_tx_abort (
    .clk(clk_free),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .write(counter_write[21]),
    .write_data(req_data),
    .events({tx_abort_q[2], tx_abort_q[1], tx_abort_q[0]}),
    .value(counter_value[21])
  );

  // read multiplexer
  logic [7:0] counter_offset;

  assign counter_offset = req_address - ADDR_COUNTERS;

  always_comb begin
    read_data = '0;
    if (req_address >= ADDR_COUNTERS && counter_offset < 8'(COUNTERS)) begin
      read_data = counter_value[counter_offset[4:0]];
    end else begin
      case (req_address)
        ADDR_ID: read_data = 32'h5044_4451;
        ADDR_CONTROL: read_data = {29'd0, control_value};
        ADDR_SWEEP_INTERVAL: read_data = {16'd0, sweep_value};
        ADDR_MAX_AGE: read_data = {29'd0, age_value};
        ADDR_LIMIT_A: read_data = {16'd0, limit_value[0][13:6], 2'd0, limit_value[0][5:0]};
        ADDR_LIMIT_A + 8'd1: read_data = {16'd0, limit_value[1][13:6], 2'd0, limit_value[1][5:0]};
        ADDR_LIMIT_A + 8'd2: read_data = {16'd0, limit_value[2][13:6], 2'd0, limit_value[2][5:0]};
        ADDR_IL_SEQ: read_data = {16'd0, il_seq};
        ADDR_STATUS: read_data = {1'd0, free_descs, 7'd0, free_cells, 7'd0, clear_done};
        default: read_data = '0;
      endcase
    end
  end

endmodule
