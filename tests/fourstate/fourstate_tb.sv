`timescale 1ns/1ps

module fourstate_tb;

  logic clk_core = 1'b0;
  logic clk_rxa = 1'b0;
  logic clk_rxb = 1'b0;
  logic clk_tx = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_n = 1'b0;

  always #6.4 clk_core = ~clk_core;
  always #20.0 clk_cfg = ~clk_cfg;

  initial begin
    #1.3;
    forever #8.0 clk_rxa = ~clk_rxa;
  end

  initial begin
    #4.9;
    forever #8.0 clk_rxb = ~clk_rxb;
  end

  initial begin
    #2.7;
    forever #8.0 clk_tx = ~clk_tx;
  end

  logic [15:0] rxa_tdata = '0;
  logic [1:0]  rxa_tkeep = '0;
  logic        rxa_tvalid = 1'b0;
  logic        rxa_tlast = 1'b0;
  logic [15:0] rxi_tdata = '0;
  logic [1:0]  rxi_tkeep = '0;
  logic        rxi_tvalid = 1'b0;
  logic        rxi_tlast = 1'b0;
  logic        cfg_req = 1'b0;
  logic [7:0]  cfg_addr = '0;

  logic [15:0] txa_tdata;
  logic [1:0]  txa_tkeep;
  logic        txa_tvalid;
  logic        txa_tlast;
  logic        txa_tuser;
  logic [15:0] txb_tdata;
  logic [1:0]  txb_tkeep;
  logic        txb_tvalid;
  logic        txb_tlast;
  logic        txb_tuser;
  logic [15:0] txi_tdata;
  logic [1:0]  txi_tkeep;
  logic        txi_tvalid;
  logic        txi_tlast;
  logic        txi_tuser;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [7:0]  scan_out;

  phoebe_ddq dut (
    .clk_core(clk_core),
    .clk_rxa(clk_rxa),
    .clk_rxb(clk_rxb),
    .clk_tx(clk_tx),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_n),
    .rst_rxa_n(rst_n),
    .rst_rxb_n(rst_n),
    .rst_tx_n(rst_n),
    .rst_cfg_n(rst_n),
    .rxa_tdata(rxa_tdata),
    .rxa_tkeep(rxa_tkeep),
    .rxa_tvalid(rxa_tvalid),
    .rxa_tlast(rxa_tlast),
    .rxa_tuser(1'b0),
    .rxb_tdata(16'h0000),
    .rxb_tkeep(2'b00),
    .rxb_tvalid(1'b0),
    .rxb_tlast(1'b0),
    .rxb_tuser(1'b0),
    .rxi_tdata(rxi_tdata),
    .rxi_tkeep(rxi_tkeep),
    .rxi_tvalid(rxi_tvalid),
    .rxi_tlast(rxi_tlast),
    .rxi_tuser(1'b0),
    .txa_tdata(txa_tdata),
    .txa_tkeep(txa_tkeep),
    .txa_tvalid(txa_tvalid),
    .txa_tlast(txa_tlast),
    .txa_tuser(txa_tuser),
    .txa_tready(1'b1),
    .txb_tdata(txb_tdata),
    .txb_tkeep(txb_tkeep),
    .txb_tvalid(txb_tvalid),
    .txb_tlast(txb_tlast),
    .txb_tuser(txb_tuser),
    .txb_tready(1'b1),
    .txi_tdata(txi_tdata),
    .txi_tkeep(txi_tkeep),
    .txi_tvalid(txi_tvalid),
    .txi_tlast(txi_tlast),
    .txi_tuser(txi_tuser),
    .txi_tready(1'b1),
    .cfg_req(cfg_req),
    .cfg_we(1'b0),
    .cfg_addr(cfg_addr),
    .cfg_wdata(32'h0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // control outputs after reset
  logic [15:0] controls;
  bit          armed = 0;
  int          unknown = 0;
  int          samples = 0;
  int          frames_out = 0;
  logic [31:0] id_value;

  assign controls = {txa_tvalid, txa_tlast, txa_tuser, txa_tkeep, txb_tvalid, txb_tlast, txb_tuser, txb_tkeep,
                     txi_tvalid, txi_tlast, txi_tuser, txi_tkeep, cfg_ack};

  always @(negedge clk_tx or negedge clk_cfg) begin
    if (armed) begin
      samples++;
      if ($isunknown(controls)) begin
        unknown++;
        if (unknown <= 10) begin
          $display("unknown control output at %0.1f ns: %b", $realtime, controls);
        end
      end
    end
  end

  always @(posedge clk_tx) begin
    if (txa_tvalid === 1'b1 && txa_tlast === 1'b1 || txb_tvalid === 1'b1 && txb_tlast === 1'b1 ||
        txi_tvalid === 1'b1 && txi_tlast === 1'b1) begin
      frames_out++;
    end
  end

  // clock gate enables
  // a gate held open costs power and nothing else, so no check at the ports can see it
  localparam int LOCAL_GATES = 26 + 16 + 4 * 64 + 6;

  logic [4:0]             region_enable;
  logic [LOCAL_GATES-1:0] local_enable;
  logic [7:0]             working_enable;
  bit                     idle_phase = 0;
  bit                     busy_phase = 0;
  int                     idle_cycles = 0;
  int                     seq_open_cycles = 0;
  int                     region_violations [5];
  int                     local_violations = 0;
  bit [4:0]               region_opened = '0;
  bit [7:0]               working_opened = '0;

  assign region_enable = {dut.u_clocks.enable_egress_q, dut.u_clocks.enable_queue_q, dut.u_clocks.enable_buffer_q,
                          dut.u_clocks.enable_seq_q, dut.u_clocks.enable_ingress_q};

  // counters and settings
  for (genvar p = 0; p < 3; p++) begin : g_lane_gates
    assign local_enable[6 * p + 0] = dut.u_registers.g_lane[p].u_rx_frames.u_gate.enable;
    assign local_enable[6 * p + 1] = dut.u_registers.g_lane[p].u_rx_bad.u_gate.enable;
    assign local_enable[6 * p + 2] = dut.u_registers.g_lane[p].u_rx_drop.u_gate.enable;
    assign local_enable[6 * p + 3] = dut.u_registers.g_lane[p].u_discard.u_gate.enable;
    assign local_enable[6 * p + 4] = dut.u_registers.g_lane[p].u_tx_frames.u_gate.enable;
    assign local_enable[6 * p + 5] = dut.u_registers.g_lane[p].u_drop_limit.u_gate.enable;
    assign local_enable[18 + p] = dut.u_registers.g_limit[p].u_limit.u_gate.enable;
  end

  assign local_enable[21] = dut.u_registers.u_collision.u_gate.enable;
  assign local_enable[22] = dut.u_registers.u_no_buffer.u_gate.enable;
  assign local_enable[23] = dut.u_registers.u_rx_timeout.u_gate.enable;
  assign local_enable[24] = dut.u_registers.u_tx_abort.u_gate.enable;
  assign local_enable[25] = dut.u_registers.u_control.u_gate.enable | dut.u_registers.u_sweep_interval.u_gate.enable |
                            dut.u_registers.u_max_age.u_gate.enable | dut.u_registers.u_il_seq.u_gate.enable;

  // release walk jobs and descriptor fields
  for (genvar j = 0; j < 16; j++) begin : g_job_gates
    assign local_enable[26 + j] = dut.u_queue.u_walk.g_job[j].u_gate.enable;
  end

  for (genvar d = 0; d < 64; d++) begin : g_desc_gates
    assign local_enable[42 + 4 * d + 0] = dut.u_queue.g_desc[d].u_link_gate.enable;
    assign local_enable[42 + 4 * d + 1] = dut.u_queue.g_desc[d].u_close_gate.enable;
    assign local_enable[42 + 4 * d + 2] = dut.u_queue.g_pointer[d].u_next_gate.enable;
    assign local_enable[42 + 4 * d + 3] = dut.u_queue.g_pointer[d].u_prev_gate.enable;
  end

  // fifo words, on their write clocks
  assign local_enable[298] = dut.u_ingress_a.u_fifo.u_storage_gate.enable;
  assign local_enable[299] = dut.u_ingress_b.u_fifo.u_storage_gate.enable;
  assign local_enable[300] = dut.u_ingress_i.u_fifo.u_storage_gate.enable;
  assign local_enable[301] = dut.u_egress_a.u_fifo.u_storage_gate.enable;
  assign local_enable[302] = dut.u_egress_b.u_fifo.u_storage_gate.enable;
  assign local_enable[303] = dut.u_egress_i.u_fifo.u_storage_gate.enable;

  // gates whose unit works in the traffic below
  assign working_enable = {dut.u_registers.g_lane[0].u_rx_frames.u_gate.enable,
                           dut.u_registers.g_lane[2].u_rx_frames.u_gate.enable,
                           dut.u_registers.g_lane[0].u_tx_frames.u_gate.enable,
                           dut.u_registers.g_lane[1].u_tx_frames.u_gate.enable,
                           dut.u_registers.g_lane[2].u_tx_frames.u_gate.enable,
                           dut.u_ingress_a.u_fifo.u_storage_gate.enable, dut.u_ingress_i.u_fifo.u_storage_gate.enable,
                           dut.u_egress_b.u_fifo.u_storage_gate.enable};

  initial begin
    for (int r = 0; r < 5; r++)
      region_violations[r] = 0;
  end

  always @(posedge clk_core) begin
    if (idle_phase) begin
      idle_cycles++;
      if (region_enable[1] === 1'b1)
        seq_open_cycles++;
      for (int r = 0; r < 5; r++)
        if (r != 1 && region_enable[r] !== 1'b0)
          region_violations[r]++;
    end
    if (busy_phase)
      region_opened = region_opened | region_enable;
  end

  always @(negedge clk_core or negedge clk_rxa or negedge clk_tx) begin
    if (idle_phase && local_enable !== '0) begin
      local_violations++;
      if (local_violations <= 5)
        for (int g = 0; g < LOCAL_GATES; g++)
          if (local_enable[g] !== 1'b0)
            $display("local gate %0d enabled while idle at %0.1f ns", g, $realtime);
    end
    if (busy_phase)
      working_opened = working_opened | working_enable;
  end

  task automatic idle_window(string name);
    idle_phase = 1;
    #5000;
    idle_phase = 0;
    $display("%s idle window: %0d idle core cycles so far, seq gate open %0d, other regional gates open %0d %0d %0d %0d, local gates open %0d times",
             name, idle_cycles, seq_open_cycles, region_violations[0], region_violations[2], region_violations[3],
             region_violations[4], local_violations);
  endtask

  // ring and interlink frames
  task automatic send_ring();
    logic [15:0] words [30];
    words[0] = 16'h1501;
    words[1] = 16'h004e;
    words[2] = 16'h0001;
    words[3] = 16'h5000;
    words[4] = 16'h00c2;
    words[5] = 16'h0111;
    words[6] = 16'h2f89;
    words[7] = 16'h2e00;
    words[8] = 16'h3412;
    words[9] = 16'h0008;
    for (int k = 10; k < 30; k++) begin
      words[k] = 16'(k * 257);
    end
    for (int k = 0; k < 30; k++) begin
      @(posedge clk_rxa);
      #1;
      rxa_tvalid = 1'b1;
      rxa_tdata = words[k];
      rxa_tkeep = 2'b11;
      rxa_tlast = (k == 29);
    end
    @(posedge clk_rxa);
    #1;
    rxa_tvalid = 1'b0;
    rxa_tlast = 1'b0;
    rxa_tkeep = 2'b00;
  endtask

  task automatic send_link();
    for (int k = 0; k < 30; k++) begin
      @(posedge clk_tx);
      #1;
      rxi_tvalid = 1'b1;
      rxi_tdata = (k < 3) ? 16'hffff : (k == 6) ? 16'h0008 : 16'(k * 4099);
      rxi_tkeep = 2'b11;
      rxi_tlast = (k == 29);
    end
    @(posedge clk_tx);
    #1;
    rxi_tvalid = 1'b0;
    rxi_tlast = 1'b0;
    rxi_tkeep = 2'b00;
  endtask

  logic [29:0] progress_after_reset;

  initial begin
    #200;
    rst_n = 1'b1;
    armed = 1;
    #100;
    progress_after_reset = {dut.prog_hw[2], dut.prog_hw[1], dut.prog_hw[0]};
    wait (dut.clear_done === 1'b1);
    #500;
    idle_window("first");
    busy_phase = 1;
    fork
      send_ring();
      send_link();
    join
    #4000;
    busy_phase = 0;

    // ID read
    @(posedge clk_cfg);
    #1;
    cfg_addr = 8'h00;
    cfg_req = 1'b1;
    wait (cfg_ack === 1'b1);
    id_value = cfg_rdata;
    @(posedge clk_cfg);
    #1;
    cfg_req = 1'b0;
    wait (cfg_ack === 1'b0);
    #1000;
    idle_window("second");

    $display("%0d samples, %0d with an unknown control output, %0d frames sent, ID read %h", samples, unknown,
             frames_out, id_value);
    $display("writer progress after reset %h, regional gates opened under traffic %b, working local gates %b",
             progress_after_reset, region_opened, working_opened);
    // the sweep visits one index per 1,024 cycles and keeps the seq gate open for about a dozen of them
    if ($isunknown(progress_after_reset) || region_opened !== 5'b11111 || working_opened !== 8'hff ||
        local_violations != 0 || seq_open_cycles * 10 > idle_cycles || region_violations[0] != 0 ||
        region_violations[2] != 0 || region_violations[3] != 0 || region_violations[4] != 0) begin
      $display("FOURSTATE FAIL: clock gates or writer progress");
    end else if (unknown == 0 && frames_out == 4 && id_value === 32'h50444451) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

  initial begin
    #200us;
    $display("FOURSTATE FAIL: watchdog");
    $finish;
  end

endmodule
