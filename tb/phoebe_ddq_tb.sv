`timescale 1ns/1ps

module phoebe_ddq_tb;

  import ddq_tb_pkg::*;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_rxa = 1'b0;
  logic clk_rxb = 1'b0;
  logic clk_tx = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_rxa_n = 1'b0;
  logic rst_rxb_n = 1'b0;
  logic rst_tx_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic armed = 1'b0;

  real core_period = 12.8;
  real rxa_period = 16.0;
  real rxb_period = 16.0;
  real tx_period = 16.0;
  real cfg_period = 40.0;

  // minimum reset lengths, four periods of the slowest clock that must see each reset
  localparam real CORE_RESET_NS = 160.0;
  localparam real CFG_RESET_NS = 160.0;
  localparam real PORT_RESET_NS = 64.0;

  logic [15:0] rxa_tdata;
  logic [1:0]  rxa_tkeep;
  logic        rxa_tvalid;
  logic        rxa_tlast;
  logic        rxa_tuser;
  logic [15:0] rxb_tdata;
  logic [1:0]  rxb_tkeep;
  logic        rxb_tvalid;
  logic        rxb_tlast;
  logic        rxb_tuser;
  logic [15:0] rxi_tdata;
  logic [1:0]  rxi_tkeep;
  logic        rxi_tvalid;
  logic        rxi_tlast;
  logic        rxi_tuser;
  logic [15:0] txa_tdata;
  logic [1:0]  txa_tkeep;
  logic        txa_tvalid;
  logic        txa_tlast;
  logic        txa_tuser;
  logic        txa_tready;
  logic [15:0] txb_tdata;
  logic [1:0]  txb_tkeep;
  logic        txb_tvalid;
  logic        txb_tlast;
  logic        txb_tuser;
  logic        txb_tready;
  logic [15:0] txi_tdata;
  logic [1:0]  txi_tkeep;
  logic        txi_tvalid;
  logic        txi_tlast;
  logic        txi_tuser;
  logic        txi_tready;
  logic        cfg_req;
  logic        cfg_we;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [7:0]  scan_out;

  phoebe_ddq dut (
    .clk_core(clk_core),
    .clk_rxa(clk_rxa),
    .clk_rxb(clk_rxb),
    .clk_tx(clk_tx),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_rxa_n(rst_rxa_n),
    .rst_rxb_n(rst_rxb_n),
    .rst_tx_n(rst_tx_n),
    .rst_cfg_n(rst_cfg_n),
    .rxa_tdata(rxa_tdata),
    .rxa_tkeep(rxa_tkeep),
    .rxa_tvalid(rxa_tvalid),
    .rxa_tlast(rxa_tlast),
    .rxa_tuser(rxa_tuser),
    .rxb_tdata(rxb_tdata),
    .rxb_tkeep(rxb_tkeep),
    .rxb_tvalid(rxb_tvalid),
    .rxb_tlast(rxb_tlast),
    .rxb_tuser(rxb_tuser),
    .rxi_tdata(rxi_tdata),
    .rxi_tkeep(rxi_tkeep),
    .rxi_tvalid(rxi_tvalid),
    .rxi_tlast(rxi_tlast),
    .rxi_tuser(rxi_tuser),
    .txa_tdata(txa_tdata),
    .txa_tkeep(txa_tkeep),
    .txa_tvalid(txa_tvalid),
    .txa_tlast(txa_tlast),
    .txa_tuser(txa_tuser),
    .txa_tready(txa_tready),
    .txb_tdata(txb_tdata),
    .txb_tkeep(txb_tkeep),
    .txb_tvalid(txb_tvalid),
    .txb_tlast(txb_tlast),
    .txb_tuser(txb_tuser),
    .txb_tready(txb_tready),
    .txi_tdata(txi_tdata),
    .txi_tkeep(txi_tkeep),
    .txi_tvalid(txi_tvalid),
    .txi_tlast(txi_tlast),
    .txi_tuser(txi_tuser),
    .txi_tready(txi_tready),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  ddq_rx_driver #(.LANE(LANE_A)) u_rxa (
    .clk(clk_rxa),
    .tdata(rxa_tdata),
    .tkeep(rxa_tkeep),
    .tvalid(rxa_tvalid),
    .tlast(rxa_tlast),
    .tuser(rxa_tuser)
  );

  ddq_rx_driver #(.LANE(LANE_B)) u_rxb (
    .clk(clk_rxb),
    .tdata(rxb_tdata),
    .tkeep(rxb_tkeep),
    .tvalid(rxb_tvalid),
    .tlast(rxb_tlast),
    .tuser(rxb_tuser)
  );

  ddq_rx_driver #(.LANE(LANE_I)) u_rxi (
    .clk(clk_tx),
    .tdata(rxi_tdata),
    .tkeep(rxi_tkeep),
    .tvalid(rxi_tvalid),
    .tlast(rxi_tlast),
    .tuser(rxi_tuser)
  );

  ddq_tx_monitor #(.PORT(LANE_A)) u_txa (
    .clk(clk_tx),
    .rst_n(rst_tx_n),
    .armed(armed),
    .tdata(txa_tdata),
    .tkeep(txa_tkeep),
    .tvalid(txa_tvalid),
    .tlast(txa_tlast),
    .tuser(txa_tuser),
    .tready(txa_tready)
  );

  ddq_tx_monitor #(.PORT(LANE_B)) u_txb (
    .clk(clk_tx),
    .rst_n(rst_tx_n),
    .armed(armed),
    .tdata(txb_tdata),
    .tkeep(txb_tkeep),
    .tvalid(txb_tvalid),
    .tlast(txb_tlast),
    .tuser(txb_tuser),
    .tready(txb_tready)
  );

  ddq_tx_monitor #(.PORT(LANE_I)) u_txi (
    .clk(clk_tx),
    .rst_n(rst_tx_n),
    .armed(armed),
    .tdata(txi_tdata),
    .tkeep(txi_tkeep),
    .tvalid(txi_tvalid),
    .tlast(txi_tlast),
    .tuser(txi_tuser),
    .tready(txi_tready)
  );

  ddq_cfg_master u_cfg (
    .clk(clk_cfg),
    .rst_n(rst_cfg_n),
    .armed(armed),
    .req(cfg_req),
    .we(cfg_we),
    .addr(cfg_addr),
    .wdata(cfg_wdata),
    .ack(cfg_ack),
    .rdata(cfg_rdata)
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  int frames = 64;
  real ppm_rxa = 0.0;
  real ppm_rxb = 0.0;
  real ppm_tx = 0.0;
  real phase_rxa = 1.1;
  real phase_rxb = 3.7;
  real phase_tx = 6.3;
  real phase_cfg = 9.9;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("frames=%d", frames));
    void'($urandom(seed));
    if ($test$plusargs("ppm")) begin
      ppm_rxa = 62.5;
      ppm_rxb = -62.5;
      ppm_tx = 0.0;
    end
    phase_rxa = 0.5 + $urandom_range(150) / 10.0;
    phase_rxb = 0.5 + $urandom_range(150) / 10.0;
    phase_tx = 0.5 + $urandom_range(150) / 10.0;
    phase_cfg = 0.5 + $urandom_range(390) / 10.0;
    rxa_period = 16.0 * (1.0 + ppm_rxa * 1.0e-6);
    rxb_period = 16.0 * (1.0 + ppm_rxb * 1.0e-6);
    tx_period = 16.0 * (1.0 + ppm_tx * 1.0e-6);
    u_rxa.period_estimate = rxa_period;
    u_rxb.period_estimate = rxb_period;
    u_rxi.period_estimate = tx_period;
  end

  // clocks start after the settings above are read
  initial begin
    #0.001;
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  // a ring break holds its recovered clock low
  bit rxa_stopped = 0;
  bit rxb_stopped = 0;

  initial begin
    #(phase_rxa);
    forever begin
      wait (!rxa_stopped);
      clk_rxa = 1'b1;
      #8.0;
      clk_rxa = 1'b0;
      #(rxa_period - 8.0);
    end
  end

  initial begin
    #(phase_rxb);
    forever begin
      wait (!rxb_stopped);
      clk_rxb = 1'b1;
      #8.0;
      clk_rxb = 1'b0;
      #(rxb_period - 8.0);
    end
  end

  initial begin
    #(phase_tx);
    forever begin
      clk_tx = 1'b1;
      #8.0;
      clk_tx = 1'b0;
      #(tx_period - 8.0);
    end
  end

  initial begin
    #(phase_cfg);
    forever begin
      clk_cfg = 1'b1;
      #20.0;
      clk_cfg = 1'b0;
      #20.0;
    end
  end

  // sources whose candidate entries are all distinct
  bit [47:0] ring_source[8];
  bit [47:0] link_source[4];
  int ring_next_seq[8];

  function automatic void pick_sources();
    bit used[512];
    int found;
    bit [47:0] candidate;
    for (int i = 0; i < 512; i++)
      used[i] = 0;
    found = 0;
    candidate = 48'h0050C2_100000;
    while (found < 12) begin
      candidate = candidate + 48'h000000_010203;
      if (!used[table_index(candidate)] && !used[alternative_index(candidate)]) begin
        used[table_index(candidate)] = 1;
        used[alternative_index(candidate)] = 1;
        if (found < 8)
          ring_source[found] = candidate;
        else
          link_source[found - 8] = candidate;
        found++;
      end
    end
    for (int i = 0; i < 8; i++)
      ring_next_seq[i] = $urandom_range(65535);
  endfunction

  // a source that takes the alternative entry of ring_source[0]
  function automatic bit [47:0] neighbour_source();
    return same_candidates(ring_source[0], 0);
  endfunction

  // a source whose two candidate entries are held by ring_source[0] and its neighbour
  function automatic bit [47:0] colliding_source();
    return same_candidates(ring_source[0], 1);
  endfunction

  function automatic tb_copy queue_frame(int lane, int kind, bit [47:0] sa, bit [15:0] seq, int length, bit bad,
                                         int gap = 12);
    tb_copy c;
    c = sb.make(lane, kind, sa, seq, length, bad);
    c.gap_words = gap;
    rx_queue[lane].put(c);
    return c;
  endfunction

  function automatic bit [15:0] next_seq(int source);
    bit [15:0] number;
    number = 16'(ring_next_seq[source]);
    ring_next_seq[source] = (ring_next_seq[source] + 1) & 16'hffff;
    return number;
  endfunction

  function automatic bit senders_idle();
    return rx_queue[0].size() == 0 && rx_queue[1].size() == 0 && rx_queue[2].size() == 0 &&
           u_rxa.busy == 0 && u_rxb.busy == 0 && u_rxi.busy == 0;
  endfunction

  // wait for quiet ports
  task automatic drain(real quiet_ns = 3000.0, real limit_ns = 400000.0);
    realtime start;
    realtime last_activity;
    start = $realtime;
    while (!senders_idle() && $realtime - start < limit_ns)
      @(posedge clk_tx);
    last_activity = $realtime;
    while ($realtime - last_activity < quiet_ns && $realtime - start < limit_ns) begin
      @(posedge clk_tx);
      // a port held by tready keeps tvalid high and does not count as activity
      if (txa_tvalid && tx_mode[LANE_A] != TX_HOLD || txb_tvalid && tx_mode[LANE_B] != TX_HOLD ||
          txi_tvalid && tx_mode[LANE_I] != TX_HOLD)
        last_activity = $realtime;
    end
    if ($realtime - start >= limit_ns)
      fail("transmit ports still busy at the end of the drain time");
  endtask

  task automatic wait_ns(real length);
    #(length);
  endtask

  // resets
  task automatic pulse_reset(bit core, bit rxa, bit rxb, bit tx, bit cfg);
    real length;
    length = (core || cfg) ? CORE_RESET_NS : PORT_RESET_NS;
    if (core)
      rst_core_n = 1'b0;
    if (rxa)
      rst_rxa_n = 1'b0;
    if (rxb)
      rst_rxb_n = 1'b0;
    if (tx)
      rst_tx_n = 1'b0;
    if (cfg)
      rst_cfg_n = 1'b0;
    if (core) begin
      sb.reset_core();
      sb.loosen_in_flight();
    end
    if (core || tx || rxa || rxb)
      sb.loose_all = 1;
    $display("reset asserted at %0.1f ns for %0.1f ns", $realtime, length);
    #(length);
    rst_core_n = 1'b1;
    rst_rxa_n = 1'b1;
    rst_rxb_n = 1'b1;
    rst_tx_n = 1'b1;
    rst_cfg_n = 1'b1;
  endtask

  task automatic wait_clear_done();
    bit [31:0] status;
    int polls;
    polls = 0;
    do begin
      u_cfg.read(REG_STATUS, status);
      polls++;
    end while (!status[0] && polls < 400);
    if (!status[0])
      fail("table clear did not finish after rst_core_n");
  endtask

  // register checks at the end of a run
  task automatic check_counters(bit check_free = 1);
    bit [31:0] value;
    sb.settle();
    for (int lane = 0; lane < 3; lane++) begin
      u_cfg.read(REG_RX_FRAMES + 8'(lane), value);
      if (value < sb.rx_frames_low[lane] || value > sb.rx_frames_high[lane])
        fail($sformatf("RX_FRAMES_%s is %0d, expected %0d to %0d", lane_name(lane), value,
                       sb.rx_frames_low[lane], sb.rx_frames_high[lane]));
      u_cfg.expect_read(REG_RX_BAD + 8'(lane), sb.count[REG_RX_BAD + 8'(lane)], {"RX_BAD_", lane_name(lane)});
      u_cfg.expect_read(REG_RX_DROP + 8'(lane), sb.count[REG_RX_DROP + 8'(lane)], {"RX_DROP_", lane_name(lane)});
      u_cfg.expect_read(REG_TX_FRAMES + 8'(lane), sb.received[lane], {"TX_FRAMES_", lane_name(lane)});
      if (sb.drops_allowed[lane])
        u_cfg.expect_read(REG_DROP_LIMIT + 8'(lane), sb.missing[lane], {"DROP_LIMIT_", lane_name(lane)});
      else
        u_cfg.expect_read(REG_DROP_LIMIT + 8'(lane), sb.count[REG_DROP_LIMIT + 8'(lane)], {"DROP_LIMIT_", lane_name(lane)});
    end
    u_cfg.expect_read(REG_DISCARD + 0, sb.count[REG_DISCARD + 0], "DISCARD_A");
    u_cfg.expect_read(REG_DISCARD + 1, sb.count[REG_DISCARD + 1], "DISCARD_B");
    u_cfg.read(REG_DISCARD_I, value);
    if (value < sb.discard_i_low || value > sb.discard_i_high)
      fail($sformatf("DISCARD_I is %0d, expected %0d to %0d", value, sb.discard_i_low, sb.discard_i_high));
    u_cfg.expect_read(REG_COLLISION, sb.count[REG_COLLISION], "COLLISION");
    u_cfg.expect_read(REG_NO_BUFFER, sb.count[REG_NO_BUFFER], "NO_BUFFER");
    u_cfg.expect_read(REG_RX_TIMEOUT, sb.count[REG_RX_TIMEOUT], "RX_TIMEOUT");
    u_cfg.expect_read(REG_TX_ABORT, sb.count[REG_TX_ABORT], "TX_ABORT");
    if (check_free)
      check_free_lists();
  endtask

  // every cell and descriptor returns once the traffic has left
  task automatic check_free_lists(int reads = 1);
    bit [31:0] status;
    int done;
    done = 0;
    do begin
      u_cfg.read(REG_STATUS, status);
      done++;
    end while ((status[16:8] !== 9'd256 || status[30:24] !== 7'd64) && done < reads);
    if (status[0] !== 1'b1)
      fail("STATUS table clear done is 0");
    if (status[16:8] !== 9'd256)
      fail($sformatf("STATUS shows %0d free cells after the traffic, expected 256", status[16:8]));
    if (status[30:24] !== 7'd64)
      fail($sformatf("STATUS shows %0d free descriptors after the traffic, expected 64", status[30:24]));
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish;
  endtask


  // counters back to zero
  task automatic zero_counters();
    for (int address = 8'h10; address <= 8'h25; address++)
      u_cfg.write(8'(address), 32'h0);
    sb.zero_counts();
    sb.loose_all = 0;
    sb.il_seq_unknown = 0;
    sb.il_seq = $urandom_range(65535);
    u_cfg.write(REG_IL_SEQ, 32'(sb.il_seq));
  endtask

  // paired ring traffic
  task automatic traffic(int pairs, int max_length = 200, bit link = 1, int skew = 3, bit dense = 0);
    for (int k = 0; k < pairs; k++) begin
      int source;
      bit [15:0] number;
      int length;
      int link_length;
      int spare;
      source = $urandom_range(7);
      number = next_seq(source);
      length = $urandom_range(max_length, 60);
      link_length = link ? $urandom_range(max_length, 60) : 0;
      // each ring port sends the other ring's copy and the interlink frame with its tag, so the ports
      // get idle words to keep every transmit port within line rate
      spare = link && !dense ? (link_length + 6) / 2 + 14 : 0;
      void'(queue_frame(LANE_A, KIND_HSR, ring_source[source], number, length, 0, 12 + spare + $urandom_range(skew)));
      void'(queue_frame(LANE_B, KIND_HSR, ring_source[source], number, length, 0, 12 + spare + $urandom_range(skew)));
      if (link)
        void'(queue_frame(LANE_I, KIND_PLAIN, link_source[$urandom_range(3)], 0, link_length, 0,
                          12 + (dense ? 0 : length / 2 + 14) + $urandom_range(skew)));
    end
  endtask

  task automatic wait_until(realtime time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  // copies of one number from both rings, near and far apart, returning and old
  task automatic test_duplicates();
    tb_copy a;
    tb_copy b;
    bit [15:0] number;
    realtime start;

    // both copies with the sequence word in consecutive cycles, and in one cycle
    for (int k = 0; k < 6; k++) begin
      number = next_seq(k);
      start = $realtime + 300.0;
      a = queue_frame(LANE_A, KIND_HSR, ring_source[k], number, 60 + 2 * k, 0);
      b = queue_frame(LANE_B, KIND_HSR, ring_source[k], number, 60 + 2 * k, 0);
      a.start_at = start;
      b.start_at = start + (k % 3) * 16.0;
      drain(1500.0);
    end

    // late copy on the other ring after the first has ended
    number = next_seq(1);
    void'(queue_frame(LANE_A, KIND_HSR, ring_source[1], number, 100, 0));
    drain(1500.0);
    void'(queue_frame(LANE_B, KIND_HSR, ring_source[1], number, 100, 0));
    drain(1500.0);

    // copies that come back on the ring they were first seen on
    number = next_seq(2);
    void'(queue_frame(LANE_B, KIND_HSR, ring_source[2], number, 80, 0));
    void'(queue_frame(LANE_A, KIND_HSR, ring_source[2], number, 80, 0));
    drain(1500.0);
    void'(queue_frame(LANE_B, KIND_HSR, ring_source[2], number, 80, 0));
    void'(queue_frame(LANE_A, KIND_HSR, ring_source[2], number, 80, 0));
    drain(1500.0);

    // an interlink frame that returns on both rings with its inserted tag
    begin
      tb_copy link_frame;
      tb_copy back;
      link_frame = queue_frame(LANE_I, KIND_PLAIN, link_source[0], 0, 70, 0);
      drain(1500.0);
      back = queue_frame(LANE_A, KIND_HSR, link_source[0], link_frame.seq, 76, 0);
      back = queue_frame(LANE_B, KIND_HSR, link_source[0], link_frame.seq, 76, 0);
      drain(1500.0);
    end

    // copies older than the window
    number = next_seq(3);
    void'(queue_frame(LANE_A, KIND_HSR, ring_source[3], number, 60, 0));
    for (int k = 0; k < WINDOW + 1; k++)
      void'(queue_frame(LANE_A, KIND_HSR, ring_source[3], next_seq(3), 60, 0));
    drain(1500.0);
    void'(queue_frame(LANE_B, KIND_HSR, ring_source[3], number, 60, 0));
    void'(queue_frame(LANE_B, KIND_HSR, ring_source[3], number + 16'd2, 60, 0));
    void'(queue_frame(LANE_B, KIND_HSR, ring_source[3], number + 16'd3, 60, 0));
    drain(1500.0);

    // a source on the alternative entry, and one whose both entries are held by others
    void'(queue_frame(LANE_A, KIND_HSR, ring_source[0], next_seq(0), 64, 0));
    void'(queue_frame(LANE_B, KIND_HSR, neighbour_source(), 16'h0200, 64, 0));
    drain(1500.0);
    void'(queue_frame(LANE_A, KIND_HSR, neighbour_source(), 16'h0200, 64, 0));
    void'(queue_frame(LANE_A, KIND_HSR, colliding_source(), 16'h0100, 64, 0));
    void'(queue_frame(LANE_B, KIND_PRP, colliding_source(), 16'h0101, 64, 0));
    void'(queue_frame(LANE_I, KIND_PLAIN, colliding_source(), 0, 64, 0));
    drain(1500.0);

    // copies older than the window for the source on the alternative entry
    for (int k = 1; k <= WINDOW + 1; k++)
      void'(queue_frame(LANE_A, KIND_HSR, neighbour_source(), 16'(16'h0200 + k), 60, 0));
    drain(1500.0);
    void'(queue_frame(LANE_B, KIND_HSR, neighbour_source(), 16'h0201, 60, 0));
    void'(queue_frame(LANE_B, KIND_HSR, neighbour_source(), 16'h0203, 60, 0));
    drain(1500.0);

    // pairs at line rate with random skew
    traffic(24, 120, 1, 20);
    drain();
    check_counters();
  endtask

  // a bad copy on one ring and a good one on the other
  task automatic test_bad_copies();
    tb_copy a;
    tb_copy b;
    bit [15:0] number;
    for (int order = 0; order < 2; order++) begin
      int bad_lane;
      bad_lane = order;
      // apart
      number = next_seq(4);
      void'(queue_frame(bad_lane, KIND_HSR, ring_source[4], number, 90, 1));
      drain(1500.0);
      void'(queue_frame(1 - bad_lane, KIND_HSR, ring_source[4], number, 90, 0));
      drain(1500.0);
      // overlapped, the bad one ending first and last
      for (int overlap = 0; overlap < 3; overlap++) begin
        realtime start;
        number = next_seq(5);
        start = $realtime + 300.0;
        a = queue_frame(bad_lane, KIND_HSR, ring_source[5], number, 100, 1);
        b = queue_frame(1 - bad_lane, KIND_HSR, ring_source[5], number, overlap == 2 ? 60 : 100, 0);
        a.start_at = start;
        b.start_at = start + overlap * 48.0;
        drain(1500.0);
      end
    end
    // both bad, then a good one later
    number = next_seq(6);
    void'(queue_frame(LANE_A, KIND_HSR, ring_source[6], number, 70, 1));
    void'(queue_frame(LANE_B, KIND_HSR, ring_source[6], number, 70, 1));
    drain(1500.0);
    void'(queue_frame(LANE_A, KIND_HSR, ring_source[6], number, 70, 0));
    drain(1500.0);
    // bad PRP, plain and interlink frames are sent nowhere
    void'(queue_frame(LANE_A, KIND_PRP, ring_source[7], next_seq(7), 80, 1));
    void'(queue_frame(LANE_B, KIND_PLAIN, ring_source[7], 0, 80, 1));
    void'(queue_frame(LANE_I, KIND_PLAIN, link_source[2], 0, 80, 1));
    void'(queue_frame(LANE_I, KIND_PRP, link_source[2], 16'h4000, 81, 1));
    drain(1500.0);
    traffic(8, 100);
    drain();
    check_counters();
  endtask

  // trailers at both alignments, odd lengths, short and oversize frames
  task automatic test_prp();
    bit [15:0] number;
    for (int length = 60; length < 68; length++) begin
      number = next_seq(length % 8);
      void'(queue_frame(LANE_A, KIND_PRP, ring_source[length % 8], number, length, 0));
      void'(queue_frame(LANE_B, KIND_PRP, ring_source[length % 8], number, length, 0));
      void'(queue_frame(LANE_I, KIND_PRP, link_source[length % 4], 16'(16'h2000 + length), length + 7, 0));
    end
    drain(1500.0);
    // a PRP copy that comes back on its own LAN
    number = next_seq(1);
    void'(queue_frame(LANE_A, KIND_PRP, ring_source[1], number, 75, 0));
    drain(1500.0);
    void'(queue_frame(LANE_A, KIND_PRP, ring_source[1], number, 75, 0));
    drain(1500.0);
    // odd lengths of every kind on every port
    for (int length = 59; length < 200; length += 17) begin
      void'(queue_frame(LANE_A, KIND_HSR, ring_source[2], next_seq(2), length, 0));
      void'(queue_frame(LANE_B, KIND_HSR, ring_source[3], next_seq(3), length + 1, 0));
      void'(queue_frame(LANE_A, KIND_PLAIN, ring_source[4], 0, length + 2, 0));
      void'(queue_frame(LANE_B, KIND_PLAIN, ring_source[4], 0, length, 0));
      void'(queue_frame(LANE_I, KIND_PLAIN, link_source[1], 0, length, 0));
    end
    drain(1500.0);
    // a trailer frame right behind a plain frame on the same ring
    for (int lane = 0; lane < 2; lane++)
      for (int k = 0; k < 3; k++) begin
        number = next_seq(k);
        void'(queue_frame(lane, KIND_PLAIN, ring_source[k], 0, 60 + k, 0, 12));
        void'(queue_frame(lane, KIND_PRP, ring_source[k], number, 61 + k, 0, 12));
        void'(queue_frame(lane, KIND_PRP, ring_source[k], number, 61 + k, 0, 12));
        void'(queue_frame(1 - lane, KIND_PRP, ring_source[k], number, 61 + k, 0, 12));
      end
    drain(1500.0);
    // a trailer whose size does not match is a plain frame
    begin
      tb_copy c;
      c = queue_frame(LANE_A, KIND_PLAIN, ring_source[5], 0, 70, 0);
      c.data[64] = 8'h12;
      c.data[65] = 8'h34;
      c.data[66] = 8'h00;
      c.data[67] = 8'h10;
      c.data[68] = 8'h88;
      c.data[69] = 8'hFB;
    end
    // short frames
    void'(queue_frame(LANE_A, KIND_HSR, ring_source[6], 16'h0001, 16, 0));
    void'(queue_frame(LANE_B, KIND_PLAIN, ring_source[6], 0, 15, 0));
    void'(queue_frame(LANE_I, KIND_PLAIN, link_source[3], 0, 16, 0));
    void'(queue_frame(LANE_A, KIND_PLAIN, ring_source[6], 0, 18, 0));
    void'(queue_frame(LANE_I, KIND_PLAIN, link_source[3], 0, 19, 0));
    drain(1500.0);
    // the longest frame, and frames past it
    void'(queue_frame(LANE_A, KIND_PLAIN, ring_source[7], 0, MAX_FRAME, 0));
    void'(queue_frame(LANE_B, KIND_HSR, ring_source[7], next_seq(7), MAX_FRAME, 0));
    void'(queue_frame(LANE_I, KIND_PLAIN, link_source[2], 0, MAX_FRAME - 6, 0));
    drain(1500.0);
    void'(queue_frame(LANE_A, KIND_PLAIN, ring_source[7], 0, MAX_FRAME + 1, 0));
    void'(queue_frame(LANE_B, KIND_HSR, ring_source[7], next_seq(7), MAX_FRAME + 4, 0));
    void'(queue_frame(LANE_I, KIND_PLAIN, link_source[2], 0, MAX_FRAME + 2, 0));
    drain(1500.0);
    // every port at line rate, which is more than the ring transmit ports can carry, so they drop at their limits
    sb.drops_allowed[LANE_A] = 1;
    sb.drops_allowed[LANE_B] = 1;
    traffic(6, 300, 1, 3, 1);
    drain();
    check_counters();
  endtask

  // tag insert towards the rings and strip towards the interlink
  task automatic test_interlink();
    bit [31:0] value;
    // transmit MACs that take words at random, so words are held mid-frame
    for (int p = 0; p < 3; p++)
      tx_mode[p] = TX_RANDOM;
    u_cfg.write(REG_IL_SEQ, 32'h0000_FFFD);
    sb.il_seq = 16'hFFFD;
    for (int k = 0; k < 6; k++)
      void'(queue_frame(LANE_I, k == 3 ? KIND_PRP : KIND_PLAIN, link_source[k % 4], 16'(16'h7000 + k), 60 + 13 * k, 0));
    drain(1500.0);
    u_cfg.read(REG_IL_SEQ, value);
    if (value !== 32'(sb.il_seq))
      fail($sformatf("IL_SEQ read %08x, expected %08x", value, sb.il_seq));
    for (int k = 0; k < 8; k++) begin
      bit [15:0] number;
      number = next_seq(k);
      void'(queue_frame(LANE_A, KIND_HSR, ring_source[k], number, 60 + 31 * k, 0));
      void'(queue_frame(LANE_B, KIND_HSR, ring_source[k], number, 60 + 31 * k, 0));
      void'(queue_frame(LANE_A, KIND_PLAIN, ring_source[k], 0, 61 + 5 * k, 0));
      void'(queue_frame(LANE_I, KIND_PLAIN, link_source[k % 4], 0, 200 - 9 * k, 0));
    end
    drain();
    for (int p = 0; p < 3; p++)
      tx_mode[p] = TX_MAC;
    traffic(16, 400, 1, 8);
    drain();
    check_counters();
    zero_counters();
    sb.drops_allowed[LANE_A] = 1;
    sb.drops_allowed[LANE_B] = 1;
    traffic(16, 300, 1, 3, 1);
    drain();
    check_counters();
  endtask

  // held transmit ports
  task automatic test_backpressure();
    bit [31:0] value;
    realtime start;
    tx_mode[LANE_I] = TX_HOLD;
    sb.drops_allowed[LANE_I] = 1;
    start = $realtime + 200.0;
    for (int k = 0; k < 48; k++) begin
      int source;
      bit [15:0] number;
      tb_copy a;
      tb_copy b;
      source = k % 8;
      number = next_seq(source);
      a = queue_frame(LANE_A, KIND_HSR, ring_source[source], number, 60, 0);
      b = queue_frame(LANE_B, KIND_HSR, ring_source[source], number, 60, 0);
      if (k == 0) begin
        a.not_before = start;
        b.not_before = start + 16.0;
      end
    end
    wait_ns(5000.0);
    sb.measure = 1;
    while (!senders_idle())
      @(posedge clk_tx);
    sb.measure = 0;
    drain(2000.0);
    for (int p = 0; p < 2; p++)
      if (sb.window_cycles[p] > 0 && 100.0 * sb.wire_bytes[p] / (2.0 * sb.window_cycles[p]) < 99.95)
        fail($sformatf("port %s fell below line rate while port I was held", lane_name(p)));
    tx_mode[LANE_I] = TX_MAC;
    drain();
    sb.settle();
    u_cfg.read(REG_DROP_LIMIT + 2, value);
    $display("port I held: %0d interlink numbers lost, DROP_LIMIT_I %0d", sb.missing[LANE_I], value);
    // a lost number lost one or both of its held interlink copies, and a number may lose one copy and still arrive
    if (value == 0 || value < sb.missing[LANE_I] || value > 2 * 48)
      fail($sformatf("DROP_LIMIT_I is %0d with %0d interlink numbers lost", value, sb.missing[LANE_I]));
    sb.close_groups();
    sb.drops_allowed[LANE_I] = 0;
    sb.missing[LANE_I] = 0;
    check_free_lists();
    zero_counters();

    // exhaustion with every port held
    u_cfg.write(REG_LIMIT_A, 32'h0000_FF3F);
    u_cfg.write(REG_LIMIT_A + 1, 32'h0000_FF3F);
    u_cfg.write(REG_LIMIT_A + 2, 32'h0000_FF3F);
    for (int p = 0; p < 3; p++)
      tx_mode[p] = TX_HOLD;
    for (int k = 0; k < 40; k++) begin
      tb_copy c;
      c = queue_frame(LANE_A, KIND_HSR, ring_source[k % 8], next_seq(k % 8), 60, 0);
      c.loose = 1;
    end
    for (int k = 0; k < 12; k++) begin
      tb_copy c;
      c = queue_frame(LANE_B, KIND_HSR, ring_source[k % 8], next_seq(k % 8), 1000, 0);
      c.loose = 1;
      c = queue_frame(LANE_I, KIND_PLAIN, link_source[k % 4], 0, 700, 0);
      c.loose = 1;
    end
    while (!senders_idle())
      @(posedge clk_tx);
    wait_ns(3000.0);
    u_cfg.read(REG_STATUS, value);
    $display("every port held: %0d free cells, %0d free descriptors", value[16:8], value[30:24]);
    u_cfg.read(REG_NO_BUFFER, value);
    if (value == 0)
      fail("NO_BUFFER stayed 0 with every port held");
    for (int p = 0; p < 3; p++)
      tx_mode[p] = TX_MAC;
    drain();
    check_free_lists();
    u_cfg.write(REG_LIMIT_A, 32'h0000_8020);
    u_cfg.write(REG_LIMIT_A + 1, 32'h0000_8020);
    u_cfg.write(REG_LIMIT_A + 2, 32'h0000_8020);
    zero_counters();
    traffic(10, 300);
    drain();
    check_counters();
  endtask

  // register port
  task automatic test_registers();
    bit [31:0] value;
    bit [31:0] written;
    realtime request;
    realtime acknowledge;
    int after_ack;
    int after_request;
    u_cfg.expect_read(REG_CONTROL, 32'h7, "CONTROL");
    u_cfg.expect_read(REG_SWEEP_INTERVAL, 32'h400, "SWEEP_INTERVAL");
    u_cfg.expect_read(REG_MAX_AGE, 32'h4, "MAX_AGE");
    for (int p = 0; p < 3; p++)
      u_cfg.expect_read(REG_LIMIT_A + 8'(p), 32'h8020, "LIMIT");
    u_cfg.expect_read(REG_IL_SEQ, 32'h0, "IL_SEQ");
    for (int address = 8'h10; address <= 8'h25; address++)
      u_cfg.expect_read(8'(address), 32'h0, "counter after reset");
    u_cfg.write(8'h09, 32'hFFFF_FFFF);
    u_cfg.write(8'h26, 32'hFFFF_FFFF);
    u_cfg.write(8'hFF, 32'hFFFF_FFFF);
    u_cfg.expect_read(8'h09, 32'h0, "unmapped 0x09");
    u_cfg.expect_read(8'h0F, 32'h0, "unmapped 0x0F");
    u_cfg.expect_read(8'h26, 32'h0, "unmapped 0x26");
    u_cfg.expect_read(8'hFF, 32'h0, "unmapped 0xFF");
    u_cfg.write(REG_LIMIT_A + 1, 32'h0000_6A15);
    u_cfg.expect_read(REG_LIMIT_A + 1, 32'h0000_6A15, "LIMIT_B");
    u_cfg.write(REG_LIMIT_A + 1, 32'h0000_8020);
    u_cfg.write(REG_TX_ABORT, 32'hDEAD_BEEF);
    u_cfg.expect_read(REG_TX_ABORT, 32'hDEAD_BEEF, "TX_ABORT");
    u_cfg.write(REG_TX_ABORT, 32'h0);

    // writes racing the increments of RX_FRAMES_I and TX_FRAMES_A
    for (int k = 0; k < 40; k++)
      void'(queue_frame(LANE_I, KIND_PLAIN, link_source[k % 4], 0, 60, 0));
    wait_ns(2000.0);
    while (!senders_idle()) begin
      written = $urandom();
      request = $realtime;
      u_cfg.write(REG_RX_FRAMES + 2, written);
      acknowledge = $realtime;
      u_cfg.read(REG_RX_FRAMES + 2, value);
      wait_ns($urandom_range(300));
    end
    drain(2000.0);
    after_ack = 0;
    after_request = 0;
    foreach (sb.copies[id])
      if (sb.copies[id].lane == LANE_I && sb.copies[id].ended) begin
        if (sb.copies[id].t_end > acknowledge)
          after_ack++;
        if (sb.copies[id].t_end > request - 1000.0)
          after_request++;
      end
    u_cfg.read(REG_RX_FRAMES + 2, value);
    if (value < written + after_ack || value > written + after_request)
      fail($sformatf("RX_FRAMES_I is %08x after writing %08x, expected %0d to %0d more", value, written, after_ack, after_request));
    zero_counters();

    // a disabled lane drops each frame that starts while it is disabled
    u_cfg.write(REG_CONTROL, 32'h6);
    for (int k = 0; k < 3; k++) begin
      tb_copy c;
      c = queue_frame(LANE_A, KIND_HSR, ring_source[k], next_seq(k), 64, 0);
      c.dropped_rx = 1;
      void'(queue_frame(LANE_B, KIND_HSR, ring_source[k + 3], next_seq(k + 3), 64, 0));
    end
    drain(1500.0);
    u_cfg.write(REG_CONTROL, 32'h5);
    for (int k = 0; k < 3; k++) begin
      tb_copy c;
      c = queue_frame(LANE_B, KIND_PRP, ring_source[k], next_seq(k), 64 + k, 0);
      c.dropped_rx = 1;
      void'(queue_frame(LANE_I, KIND_PLAIN, link_source[k], 0, 64, 0));
    end
    drain(1500.0);
    u_cfg.write(REG_CONTROL, 32'h3);
    for (int k = 0; k < 3; k++) begin
      tb_copy c;
      c = queue_frame(LANE_I, KIND_PLAIN, link_source[k], 0, 70, 0);
      c.dropped_rx = 1;
      void'(queue_frame(LANE_A, KIND_PLAIN, ring_source[k + 3], 0, 64, 0));
    end
    drain(1500.0);
    u_cfg.write(REG_CONTROL, 32'h7);
    traffic(4, 100);
    drain(1500.0);
    check_counters();
    zero_counters();

    // the sweep removes entries that see no new number
    begin
      bit [15:0] number;
      number = next_seq(0);
      void'(queue_frame(LANE_A, KIND_HSR, ring_source[0], number, 64, 0));
      void'(queue_frame(LANE_B, KIND_HSR, ring_source[0], number, 64, 0));
      drain(1500.0);
      void'(queue_frame(LANE_A, KIND_HSR, ring_source[0], number, 64, 0));
      drain(1500.0);
      u_cfg.write(REG_MAX_AGE, 32'h1);
      u_cfg.write(REG_SWEEP_INTERVAL, 32'h1);
      // two rounds of 512 visits at one per cycle remove every entry
      wait_ns(3 * 512 * core_period);
      u_cfg.write(REG_SWEEP_INTERVAL, 32'h400);
      u_cfg.write(REG_MAX_AGE, 32'h4);
      sb.forget_all();
      void'(queue_frame(LANE_A, KIND_HSR, ring_source[0], number, 64, 0));
      drain(1500.0);
    end
    traffic(4, 100);
    drain();
    check_counters();
  endtask

  // ring to ring latency at the ports without contention
  task automatic test_latency();
    real bound;
    real worst;
    // receive FIFO (two rx cycles, three core cycles of synchronizer, one read), the 14 core cycles,
    // seven more halfwords before the 8-halfword start, the transmit FIFO pointer (one core cycle,
    // three tx cycles of synchronizer, one output register), and the monitor's own sampling edge
    bound = 2 * rxa_period + 4 * core_period + 14 * core_period + 7 * core_period + core_period + 4 * tx_period + tx_period;
    worst = 0.0;
    tx_mode[LANE_A] = TX_READY;
    tx_mode[LANE_B] = TX_READY;
    tx_mode[LANE_I] = TX_READY;
    for (int k = 0; k < 6; k++) begin
      tb_copy c;
      tb_copy link_frame;
      int lane;
      real latency;
      real sample_period;
      realtime start;
      lane = k % 2;
      start = $realtime + 500.0;
      c = queue_frame(lane, KIND_HSR, ring_source[k], next_seq(k), 60 + 40 * k, 0);
      c.start_at = start;
      // an interlink frame started one cycle earlier
      if (k >= 2) begin
        link_frame = queue_frame(LANE_I, KIND_PLAIN, link_source[k % 4], 0, 60 + 40 * k, 0);
        link_frame.start_at = start - 16.0;
      end
      drain(1500.0);
      sample_period = lane == LANE_A ? rxa_period : rxb_period;
      latency = c.out_first[1 - lane] - (c.t_seq + sample_period);
      $display("ring %s to %s: sequence word at %0.1f ns, first word out at %0.1f ns, %0.1f ns",
               lane_name(lane), lane_name(1 - lane), c.t_seq + sample_period, c.out_first[1 - lane], latency);
      if (latency > worst)
        worst = latency;
      if (c.out_first[1 - lane] == 0.0 || latency > bound)
        fail($sformatf("ring %s to %s latency %0.1f ns, bound %0.1f ns", lane_name(lane), lane_name(1 - lane), latency, bound));
    end
    $display("FIGURE ring_latency_ns %0.1f", worst);
    $display("FIGURE ring_latency_bound_ns %0.1f", bound);
    check_counters();
  endtask


  // frame right after a reset
  task automatic first_cycle_frame(int lane, realtime release_time);
    tb_copy c;
    real period;
    period = lane == LANE_A ? rxa_period : lane == LANE_B ? rxb_period : tx_period;
    c = queue_frame(lane, lane == LANE_I ? KIND_PLAIN : KIND_HSR, ring_source[lane], next_seq(lane), 64, 0);
    c.start_at = release_time - period;
    c.dropped_rx = 1;
  endtask

  // each reset alone, in mid-traffic and just before an access
  task automatic test_resets();
    bit [31:0] value;
    realtime release_time;
    string names[5];
    names = '{"rst_rxa_n", "rst_rxb_n", "rst_tx_n", "rst_cfg_n", "rst_core_n"};
    for (int which = 0; which < 5; which++) begin
      $display("%s in mid-traffic", names[which]);
      u_cfg.write(REG_LIMIT_A + 2, 32'h0000_8021);
      traffic(8, 300);
      wait_ns(1500.0 + $urandom_range(1000));
      if (which == 3) begin
        fork
          u_cfg.read(REG_ID, value);
        join_none
        wait_ns(60.0 + $urandom_range(80));
      end else if (which == 4) begin
        sb.loose_until = $realtime + CORE_RESET_NS + 512 * core_period + 2000.0;
      end else begin
        sb.loose_until = $realtime + PORT_RESET_NS + 200.0;
      end
      if (which != 3)
        sb.loosen_in_flight();
      pulse_reset(which == 4, which == 0, which == 1, which == 2, which == 3);
      while (u_cfg.in_access)
        @(posedge clk_cfg);
      if (which == 4)
        wait_clear_done();
      drain();
      u_cfg.expect_read(REG_LIMIT_A + 2, which == 4 ? 32'h0000_8020 : 32'h0000_8021, "LIMIT_I after the reset");
      zero_counters();
      traffic(4, 100);
      drain(1500.0);
      check_counters();

      $display("%s, then an access in the first cycle after it", names[which]);
      case (which)
        0, 1, 2: begin
          release_time = $realtime + 40.0 + PORT_RESET_NS;
          sb.loose_until = release_time + 200.0;
          first_cycle_frame(which == 2 ? LANE_I : which, release_time);
          wait_ns(40.0);
          pulse_reset(1'b0, which == 0, which == 1, which == 2, 1'b0);
        end
        3: begin
          // the request is driven on the last clk_cfg edge of the reset, so the block sees it in the first cycle after
          fork
            pulse_reset(1'b0, 1'b0, 1'b0, 1'b0, 1'b1);
          join_none
          wait_ns(CFG_RESET_NS - cfg_period + 1.0);
          u_cfg.expect_read(REG_ID, ID_VALUE, "ID in the first cycle after rst_cfg_n");
        end
        default: begin
          // an access held through the reset lands in the reset registers
          fork
            pulse_reset(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
          join_none
          wait_ns(20.0);
          u_cfg.write(REG_LIMIT_A + 2, 32'h0000_8023);
          u_cfg.expect_read(REG_LIMIT_A + 2, 32'h0000_8023, "LIMIT_I written during rst_core_n");
          sb.reset_core();
          sb.il_seq = 0;
          fork
            pulse_reset(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
          join_none
          wait_ns(CORE_RESET_NS - cfg_period + 1.0);
          u_cfg.expect_read(REG_ID, ID_VALUE, "ID in the first cycle after rst_core_n");
          // a frame that starts during the table clear is dropped whole
          begin
            tb_copy c;
            c = queue_frame(LANE_A, KIND_HSR, ring_source[0], next_seq(0), 64, 0);
            c.dropped_rx = 1;
          end
          wait_clear_done();
        end
      endcase
      drain(1500.0);
      zero_counters();
      traffic(3, 100);
      drain(1500.0);
      check_counters();
    end
  endtask

  // all resets together
  task automatic test_reset_all();
    bit [31:0] value;
    int steps;
    steps = 14;
    void'($value$plusargs("steps=%d", steps));
    for (int k = 0; k < steps; k++) begin
      realtime start;
      start = $realtime + 200.0;
      traffic(1, 80, 1, 0);
      fork
        u_cfg.read(REG_STATUS, value);
      join_none
      // steps of 43.3 ns move the reset by 3.3 ns against clk_cfg, 11.3 ns against the 16 ns clocks
      // and 4.5 ns against clk_core
      wait_until(start + 250.0 + k * 43.3);
      sb.loose_until = $realtime + CORE_RESET_NS + 512 * core_period + 2000.0;
      sb.loosen_in_flight();
      sb.reset_core();
      sb.loose_all = 1;
      rst_core_n = 1'b0;
      rst_rxa_n = 1'b0;
      rst_rxb_n = 1'b0;
      rst_tx_n = 1'b0;
      rst_cfg_n = 1'b0;
      #(PORT_RESET_NS);
      rst_rxa_n = 1'b1;
      rst_rxb_n = 1'b1;
      rst_tx_n = 1'b1;
      #(CORE_RESET_NS - PORT_RESET_NS);
      rst_core_n = 1'b1;
      rst_cfg_n = 1'b1;
      while (u_cfg.in_access)
        @(posedge clk_cfg);
      u_cfg.expect_read(REG_ID, ID_VALUE, "ID after all resets");
      u_cfg.expect_read(REG_LIMIT_A, 32'h0000_8020, "LIMIT_A after all resets");
      wait_clear_done();
      drain(1500.0);
      wait_until(sb.loose_until);
      sb.il_seq_unknown = 0;
      sb.il_seq = $urandom_range(65535);
      u_cfg.write(REG_IL_SEQ, 32'(sb.il_seq));
      traffic(2, 80);
      drain(1500.0);
      u_cfg.read(REG_STATUS, value);
      $display("reset %0d at %0.1f ns into the transfers: %0d free cells, %0d free descriptors afterwards",
               k, 250.0 + k * 43.3, value[16:8], value[30:24]);
    end
    zero_counters();
    traffic(4, 100);
    drain(1500.0);
    check_counters();
  endtask

  // workload at line rate, then an idle stretch with the sweep running
  task automatic test_workload();
    int order[$];
    realtime start;
    realtime busy_start;
    realtime busy_end;
    realtime idle_start;
    realtime idle_end;
    real lowest;
    u_cfg.write(REG_LIMIT_A, 32'h0000_4014);
    u_cfg.write(REG_LIMIT_A + 1, 32'h0000_4014);
    u_cfg.write(REG_LIMIT_A + 2, 32'h0000_4014);
    u_cfg.write(REG_SWEEP_INTERVAL, 32'd64);
    sb.drops_allowed[LANE_A] = 1;
    sb.drops_allowed[LANE_B] = 1;

    // ring B carries the same numbers, some neighbours swapped
    for (int k = 0; k < frames; k++)
      order.push_back(k);
    for (int k = 0; k + 1 < frames; k++)
      if ($urandom_range(99) < 30) begin
        int held;
        held = order[k];
        order[k] = order[k + 1];
        order[k + 1] = held;
        k++;
      end
    start = $realtime + 200.0;
    begin
      bit [15:0] numbers[$];
      int sources[$];
      for (int k = 0; k < frames; k++) begin
        sources.push_back(k % 8);
        numbers.push_back(next_seq(k % 8));
      end
      for (int k = 0; k < frames; k++) begin
        tb_copy a;
        tb_copy b;
        tb_copy i;
        a = queue_frame(LANE_A, KIND_HSR, ring_source[sources[k]], numbers[k], 60, 0);
        b = queue_frame(LANE_B, KIND_HSR, ring_source[sources[order[k]]], numbers[order[k]], 60, 0);
        i = queue_frame(LANE_I, KIND_PLAIN, link_source[k % 4], 0, 60, 0);
        if (k == 0) begin
          a.not_before = start;
          b.not_before = start + 16.0;
          i.not_before = start;
        end
      end
    end
    busy_start = start + 5000.0;
    wait_ns(busy_start - $realtime);
    sb.measure = 1;
    while (!senders_idle())
      @(posedge clk_tx);
    busy_end = $realtime;
    sb.measure = 0;
    drain();
    idle_start = $realtime + 1000.0;
    idle_end = idle_start + 20000.0;
    wait_ns(idle_end - $realtime);

    // every port receives again after the idle stretch
    void'(queue_frame(LANE_A, KIND_HSR, ring_source[1], next_seq(1), 60, 0));
    void'(queue_frame(LANE_B, KIND_HSR, ring_source[2], next_seq(2), 61, 0));
    void'(queue_frame(LANE_I, KIND_PLAIN, link_source[1], 0, 64, 0));
    drain();

    lowest = 1000.0;
    for (int p = 0; p < 3; p++) begin
      real percent;
      percent = sb.window_cycles[p] == 0 ? 0.0 : 100.0 * sb.wire_bytes[p] / (2.0 * sb.window_cycles[p]);
      $display("port %s: %0d wire bytes in %0d queued cycles, %0.2f%% of line rate",
               lane_name(p), sb.wire_bytes[p], sb.window_cycles[p], percent);
      if (percent < lowest)
        lowest = percent;
    end
    $display("FIGURE line_rate_pct %0.1f", lowest);
    $display("FIGURE busy_start_ns %0.1f", busy_start);
    $display("FIGURE busy_end_ns %0.1f", busy_end);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);
    $display("FIGURE cycles %0d", longint'(($realtime) / core_period));
    if (lowest < 99.95)
      fail($sformatf("lowest egress throughput while queued is %0.2f%% of line rate", lowest));
    check_counters();
  endtask

  task automatic wait_senders();
    while (!senders_idle())
      @(posedge clk_tx);
  endtask

  // settings and ports back to their reset state between chained tests
  task automatic next_test();
    for (int p = 0; p < 3; p++) begin
      tx_mode[p] = TX_MAC;
      u_cfg.write(REG_LIMIT_A + 8'(p), 32'h0000_8020);
    end
    u_cfg.write(REG_CONTROL, 32'h7);
    u_cfg.write(REG_SWEEP_INTERVAL, 32'h400);
    u_cfg.write(REG_MAX_AGE, 32'h4);
    sb.measure = 0;
    sb.retire();
    zero_counters();
  endtask

  // a held port may already have read and released the first cell of its copy in service
  task automatic expect_status(int cells_low, int cells_high, int descriptors, string when);
    bit [31:0] status;
    u_cfg.read(REG_STATUS, status);
    if (status[16:8] < 9'(cells_low) || status[16:8] > 9'(cells_high) || status[30:24] != 7'(descriptors))
      fail($sformatf("STATUS %s shows %0d free cells and %0d free descriptors, expected %0d to %0d and %0d", when,
                     status[16:8], status[30:24], cells_low, cells_high, descriptors));
  endtask

  // descriptor and cell limits of each list, with its port held
  task automatic test_limits();
    tb_copy sent[$];
    tb_copy c;

    // descriptor limit of the interlink list, plain ring frames of two cells each
    u_cfg.write(REG_LIMIT_A + 2, 32'h0000_FF04);
    tx_mode[LANE_I] = TX_HOLD;
    for (int k = 0; k < 8; k++)
      sent.push_back(queue_frame(LANE_A, KIND_PLAIN, ring_source[k], 0, 60 + k % 4, 0));
    wait_senders();
    wait_ns(2000.0);
    // four copies stand in the list or in service
    expect_status(256 - 8, 256 - 7, 64 - 4, "with four copies held for port I");
    for (int k = 4; k < 8; k++) begin
      sent[k].need[LANE_I] = NEED_NEVER;
      sb.bump(REG_DROP_LIMIT + 2);
    end
    tx_mode[LANE_I] = TX_MAC;
    drain(1500.0);
    check_counters();
    sent.delete();

    // cell limit of the interlink list, reached exactly by the fourth frame after the copy in service, which counts
    // its four cells for the limit even once the egress has released its first
    u_cfg.write(REG_LIMIT_A + 2, 32'h0000_0E3F);
    tx_mode[LANE_I] = TX_HOLD;
    sent.push_back(queue_frame(LANE_B, KIND_PLAIN, ring_source[1], 0, 100, 0));
    wait_senders();
    wait_ns(2000.0);
    sent.push_back(queue_frame(LANE_B, KIND_PLAIN, ring_source[2], 0, 97, 0));
    sent.push_back(queue_frame(LANE_B, KIND_PLAIN, ring_source[3], 0, 100, 0));
    sent.push_back(queue_frame(LANE_B, KIND_PLAIN, ring_source[4], 0, 100, 0));
    sent.push_back(queue_frame(LANE_B, KIND_PLAIN, ring_source[5], 0, 64, 0));
    sent.push_back(queue_frame(LANE_B, KIND_PLAIN, ring_source[6], 0, 32, 0));
    wait_senders();
    wait_ns(2000.0);
    expect_status(256 - 14, 256 - 13, 64 - 4, "with the cell limit of port I reached");
    sent[3].need[LANE_I] = NEED_NEVER;
    sent[5].need[LANE_I] = NEED_NEVER;
    sb.bump(REG_DROP_LIMIT + 2);
    sb.bump(REG_DROP_LIMIT + 2);
    tx_mode[LANE_I] = TX_MAC;
    drain(1500.0);
    check_counters();
    sent.delete();
    u_cfg.write(REG_LIMIT_A + 2, 32'h0000_8020);

    // ring list B, cut-through copies linked at the check
    u_cfg.write(REG_LIMIT_A + 1, 32'h0000_FF03);
    tx_mode[LANE_B] = TX_HOLD;
    for (int k = 0; k < 6; k++)
      sent.push_back(queue_frame(LANE_A, KIND_HSR, ring_source[k], next_seq(k), 60, 0));
    wait_senders();
    wait_ns(2000.0);
    expect_status(256 - 6, 256 - 5, 64 - 3, "with three copies held for port B");
    for (int k = 3; k < 6; k++) begin
      sent[k].need[LANE_B] = NEED_NEVER;
      sb.bump(REG_DROP_LIMIT + 1);
    end
    tx_mode[LANE_B] = TX_MAC;
    drain(1500.0);
    check_counters();
    sent.delete();

    // interlink frames to both rings, port A over its descriptors and port B over its cells
    u_cfg.write(REG_LIMIT_A, 32'h0000_FF02);
    u_cfg.write(REG_LIMIT_A + 1, 32'h0000_083F);
    tx_mode[LANE_A] = TX_HOLD;
    tx_mode[LANE_B] = TX_HOLD;
    sent.push_back(queue_frame(LANE_I, KIND_PLAIN, link_source[0], 0, 100, 0));
    sent.push_back(queue_frame(LANE_I, KIND_PLAIN, link_source[1], 0, 99, 0));
    sent.push_back(queue_frame(LANE_I, KIND_PLAIN, link_source[2], 0, 60, 0));
    sent.push_back(queue_frame(LANE_I, KIND_PLAIN, link_source[3], 0, 61, 0));
    wait_senders();
    wait_ns(2000.0);
    expect_status(256 - 8, 256 - 7, 64 - 4, "with ports A and B held");
    for (int k = 2; k < 4; k++) begin
      sent[k].need[LANE_A] = NEED_NEVER;
      sent[k].need[LANE_B] = NEED_NEVER;
      sb.bump(REG_DROP_LIMIT + 0);
      sb.bump(REG_DROP_LIMIT + 1);
    end
    tx_mode[LANE_A] = TX_MAC;
    tx_mode[LANE_B] = TX_MAC;
    drain(1500.0);
    check_counters();
    u_cfg.write(REG_LIMIT_A, 32'h0000_8020);
    u_cfg.write(REG_LIMIT_A + 1, 32'h0000_8020);
    zero_counters();
    traffic(6, 200);
    drain();
    check_counters();
  endtask

  // two lanes queue copies for port I within a few core cycles, and the port stays within its limits
  task automatic limit_pair(bit [31:0] limit, int held_frames, int length, real offset);
    tb_copy pair[2];
    realtime start;
    bit [31:0] value;
    u_cfg.write(REG_LIMIT_A + 2, limit);
    tx_mode[LANE_I] = TX_HOLD;
    for (int k = 0; k < held_frames; k++)
      void'(queue_frame(LANE_A, KIND_PLAIN, ring_source[k], 0, length, 0));
    wait_senders();
    wait_ns(1000.0);
    start = $realtime + 300.0;
    pair[0] = queue_frame(LANE_A, KIND_PLAIN, ring_source[6], 0, length, 0);
    pair[1] = queue_frame(LANE_B, KIND_PLAIN, ring_source[7], 0, length, 0);
    pair[0].start_at = start;
    pair[1].start_at = start + offset;
    wait_senders();
    wait_ns(2000.0);
    expect_status(0, 256, 64 - held_frames - 1, $sformatf("with LIMIT_I %08x and frames %0.1f ns apart", limit, offset));
    u_cfg.read(REG_DROP_LIMIT + 2, value);
    if (value != 1)
      fail($sformatf("DROP_LIMIT_I is %0d after two copies met the last place under LIMIT_I %08x, expected 1", value, limit));
    // which of the two is queued is free
    for (int k = 0; k < 2; k++)
      pair[k].need[LANE_I] = NEED_MAY;
    tx_mode[LANE_I] = TX_MAC;
    drain(1500.0);
    if (sb.received[LANE_I] != held_frames + 1)
      fail($sformatf("port I sent %0d copies under LIMIT_I %08x, expected %0d", sb.received[LANE_I], limit, held_frames + 1));
    sb.settle();
    check_free_lists();
    zero_counters();
  endtask

  task automatic test_limit_exact();
    real offsets[4] = '{0.0, 8.0, -8.0, 20.0};
    // three descriptors, two of them taken
    foreach (offsets[k])
      limit_pair(32'h0000_FF03, 2, 60, offsets[k]);
    // seven cells, four of them taken by two frames of two cells
    foreach (offsets[k])
      limit_pair(32'h0000_073F, 2, 60, offsets[k]);
    u_cfg.write(REG_LIMIT_A + 2, 32'h0000_8020);
    traffic(4, 100);
    drain();
    check_counters();
  endtask

  // every descriptor in use, then frames whose two copies find none, each copy counted
  task automatic test_no_buffer_both();
    tb_copy link_frame;
    tb_copy ring_frame;
    bit [31:0] value;
    for (int p = 0; p < 3; p++) begin
      u_cfg.write(REG_LIMIT_A + 8'(p), 32'h0000_FF3F);
      tx_mode[p] = TX_HOLD;
    end
    for (int k = 0; k < 32; k++)
      void'(queue_frame(LANE_A, KIND_HSR, ring_source[k % 8], next_seq(k % 8), 60, 0));
    wait_senders();
    wait_ns(2000.0);
    expect_status(256 - 64, 256 - 62, 0, "with 32 ring frames held on ports B and I");

    // interlink frame, copies to A and B
    link_frame = queue_frame(LANE_I, KIND_PLAIN, link_source[0], 0, 60, 0);
    wait_senders();
    wait_ns(2000.0);
    link_frame.need[LANE_A] = NEED_NEVER;
    link_frame.need[LANE_B] = NEED_NEVER;
    sb.bump(REG_NO_BUFFER);
    sb.bump(REG_NO_BUFFER);
    u_cfg.read(REG_NO_BUFFER, value);
    if (value != 2)
      fail($sformatf("NO_BUFFER is %0d after both copies of an interlink frame found no descriptor, expected 2", value));

    // HSR frame from ring B, ring copy and interlink copy at its check
    ring_frame = queue_frame(LANE_B, KIND_HSR, ring_source[1], next_seq(1), 60, 0);
    wait_senders();
    wait_ns(2000.0);
    ring_frame.need[LANE_A] = NEED_NEVER;
    sb.group_of(ring_frame.sa, ring_frame.seq).need = NEED_NEVER;
    sb.bump(REG_NO_BUFFER);
    sb.bump(REG_NO_BUFFER);
    u_cfg.read(REG_NO_BUFFER, value);
    if (value != 4)
      fail($sformatf("NO_BUFFER is %0d after both copies of an HSR frame found no descriptor, expected 4", value));

    for (int p = 0; p < 3; p++)
      tx_mode[p] = TX_MAC;
    drain();
    check_counters();
    for (int p = 0; p < 3; p++)
      u_cfg.write(REG_LIMIT_A + 8'(p), 32'h0000_8020);
    zero_counters();
    traffic(4, 100);
    drain();
    check_counters();
  endtask

  // a holder that the sweep has not yet removed, back in the table model at its own entry
  function automatic void restore_entry(int index, bit [47:0] source, bit [15:0] number);
    sb.table_model.valid[index] = 1;
    sb.table_model.sa[index] = source;
    sb.table_model.newest[index] = number;
    sb.table_model.seen[0][index] = 0;
    sb.table_model.seen[1][index] = 1;
  endfunction

  // a frame dropped at its check for a collision, whose holders age out before its end, marks nothing
  task automatic test_collision_ageing();
    bit [47:0] holder[2];
    bit [15:0] held_number[2];
    bit [47:0] source;
    bit [15:0] number;
    tb_copy dropped;
    tb_copy twin;
    tb_copy probe[2];
    bit [31:0] value;
    realtime written;
    real round;
    int gone;

    holder[0] = ring_source[5];
    holder[1] = same_candidates(holder[0], 0);
    source = same_candidates(holder[0], 1);
    round = 512.0 * core_period;

    // fastest sweep without ageing, until the holders' ages pass 0
    u_cfg.write(REG_MAX_AGE, 32'h0);
    u_cfg.write(REG_SWEEP_INTERVAL, 32'h1);
    held_number[0] = next_seq(5);
    held_number[1] = 16'h0400;
    for (int h = 0; h < 2; h++)
      void'(queue_frame(LANE_B, KIND_HSR, holder[h], held_number[h], 60, 0));
    drain(1500.0);
    wait_ns(4.0 * round);

    // the longest frame from the third source, its check a collision
    number = 16'h0500;
    dropped = queue_frame(LANE_A, KIND_HSR, source, number, MAX_FRAME, 0);
    while (dropped.t_seq == 0.0)
      @(posedge clk_rxa);
    wait_ns(200.0);

    // MAX_AGE 1 removes each holder at its next sweep visit
    // A sweep writes back, so at SWEEP_INTERVAL 1 it is issued at most every second cycle and a round takes
    // longer than the longest frame. The test therefore needs one holder gone by the frame's end, not both.
    u_cfg.write(REG_MAX_AGE, 32'h1);
    written = $realtime;
    wait_until(dropped.t_first + MAX_FRAME / 2 * rxa_period - 1500.0);
    sb.forget_all();

    // bad copies of the holders' numbers on ring B, checked just before the frame ends, are forwarded once the
    // entries are gone and mark nothing
    for (int h = 0; h < 2; h++)
      probe[h] = queue_frame(LANE_B, KIND_HSR, holder[h], held_number[h], 60, 1);
    while (!probe[1].ended)
      @(posedge clk_rxb);
    if (dropped.ended)
      fail("the collision frame ended before the holders were probed");
    while (!dropped.ended)
      @(posedge clk_rxa);
    wait_ns(1000.0);
    gone = 0;
    for (int h = 0; h < 2; h++) begin
      $display("holder %012x %0s %0.1f ns after MAX_AGE 1 was written", holder[h],
               probe[h].got[LANE_A] ? "gone" : "still held", probe[h].t_seq - written);
      if (probe[h].got[LANE_A]) begin
        gone++;
      end else begin
        probe[h].need[LANE_A] = NEED_NEVER;
        sb.bump(REG_DISCARD + 1);
        restore_entry(h == 0 ? table_index(holder[0]) : alternative_index(holder[0]), holder[h], held_number[h]);
      end
    end
    if (gone == 0)
      fail("neither holder aged out before the collision frame ended, so no entry was freed between its check and its commit");

    // the good copy from ring B is forwarded and delivered to the interlink
    twin = queue_frame(LANE_B, KIND_HSR, source, number, 60, 0);
    drain(1500.0);
    if (!twin.got[LANE_A] || !twin.got[LANE_I])
      fail($sformatf("ring B copy of number %04x after the collision on ring A: sent on A %0d, on I %0d",
                     number, twin.got[LANE_A], twin.got[LANE_I]));
    u_cfg.read(REG_COLLISION, value);
    if (value != 1)
      fail($sformatf("COLLISION is %0d, expected 1", value));
    check_counters();

    // leave an empty table behind
    wait_ns(6.0 * round);
    sb.forget_all();
    u_cfg.write(REG_SWEEP_INTERVAL, 32'h400);
    u_cfg.write(REG_MAX_AGE, 32'h4);
  endtask

  // at a SWEEP_INTERVAL of 2 the sweep keeps one visit every second cycle once an HSR pair's lookups are over
  // An entry whose last new number came from a pair of copies is removed within MAX_AGE + 1 rounds of 1,024
  // cycles plus three cycles for each of the pair's four lookups, 65.7 us at MAX_AGE 4, so a bad copy of the
  // number 80 us after the pair, with no frame between, finds no entry and is forwarded. The offset between
  // the copies moves the cycles of the pair's checks against the sweep.
  task automatic test_sweep_pace();
    localparam int PAIRS = 13;
    bit [47:0] source[PAIRS];
    bit used[512];
    bit [47:0] candidate;
    int found;
    int held;

    // fresh sources whose candidate entries are all distinct
    for (int i = 0; i < 512; i++)
      used[i] = 0;
    found = 0;
    candidate = 48'h0050C2_300000;
    while (found < PAIRS) begin
      candidate = candidate + 48'h000000_030507;
      if (!used[table_index(candidate)] && !used[alternative_index(candidate)]) begin
        used[table_index(candidate)] = 1;
        used[alternative_index(candidate)] = 1;
        source[found] = candidate;
        found++;
      end
    end

    // start from an empty table
    u_cfg.write(REG_MAX_AGE, 32'h1);
    u_cfg.write(REG_SWEEP_INTERVAL, 32'h1);
    wait_ns(2 * 1024 * core_period + 2000.0);
    sb.forget_all();
    u_cfg.write(REG_SWEEP_INTERVAL, 32'h2);
    u_cfg.write(REG_MAX_AGE, 32'h4);
    wait_ns(1000.0);

    held = 0;
    for (int s = 0; s < PAIRS; s++) begin
      tb_copy a;
      tb_copy b;
      tb_copy probe;
      bit [15:0] number;
      realtime start;
      realtime last_end;
      number = 16'($urandom_range(65535));
      start = $realtime + 300.0;
      a = queue_frame(LANE_A, KIND_HSR, source[s], number, 60, 0);
      b = queue_frame(LANE_B, KIND_HSR, source[s], number, 60, 0);
      a.start_at = start;
      b.start_at = start + 4.0 * s;
      while (!a.ended || !b.ended)
        @(posedge clk_tx);
      last_end = a.t_end > b.t_end ? a.t_end : b.t_end;

      // nothing arrives for 80 us, then a bad copy of the number on ring A
      wait_until(last_end + 80000.0);
      sb.forget(source[s]);
      probe = queue_frame(LANE_A, KIND_HSR, source[s], number, 60, 1);
      drain(1500.0);
      $display("pair %0d: ring B's first word %0.1f ns after ring A's, entry %0s 80 us after the pair", s,
               b.t_first - a.t_first, probe.got[LANE_B] ? "gone" : "still held");
      if (!probe.got[LANE_B]) begin
        held++;
        probe.need[LANE_B] = NEED_NEVER;
        sb.bump(REG_DISCARD + 0);
      end
    end
    if (held > 0)
      fail($sformatf("%0d of %0d entries still held 80 us after their pair at SWEEP_INTERVAL 2 and MAX_AGE 4", held,
                     PAIRS));

    u_cfg.write(REG_SWEEP_INTERVAL, 32'h400);
    traffic(4, 100);
    drain();
    check_counters();
  endtask

  // entries age out after MAX_AGE to MAX_AGE + 1 sweep rounds without a new number
  task automatic test_ageing();
    real round;
    bit [15:0] fresh[8];
    bit [15:0] restart[8];
    tb_copy ends[$];
    tb_copy probes[$];
    realtime newest_low;
    realtime newest_high;
    realtime probe_time;

    // start from an empty table
    u_cfg.write(REG_MAX_AGE, 32'h1);
    u_cfg.write(REG_SWEEP_INTERVAL, 32'h4);
    wait_ns(2 * 512 * 4 * core_period + 2000.0);
    sb.forget_all();

    // a round of 512 visits at four cycles a visit, and two rounds to age out
    u_cfg.write(REG_SWEEP_INTERVAL, 32'h4);
    u_cfg.write(REG_MAX_AGE, 32'h2);
    round = 512.0 * 4 * core_period;
    for (int s = 0; s < 8; s++) begin
      fresh[s] = next_seq(s);
      restart[s] = fresh[s] - 16'd1000;
      ends.push_back(queue_frame(LANE_A, KIND_HSR, ring_source[s], fresh[s], 60, 0));
      ends.push_back(queue_frame(LANE_B, KIND_HSR, ring_source[s], fresh[s], 60, 0));
    end
    ends.push_back(queue_frame(LANE_A, KIND_HSR, neighbour_source(), 16'h0300, 60, 0));
    ends.push_back(queue_frame(LANE_B, KIND_HSR, neighbour_source(), 16'h0300, 60, 0));
    wait_senders();
    // the second copy of each number sets a new bit, so its commit clears the age
    newest_low = 1.0e12;
    newest_high = 0.0;
    for (int s = 0; s < ends.size() / 2; s++) begin
      realtime later;
      later = ends[2 * s].t_end > ends[2 * s + 1].t_end ? ends[2 * s].t_end : ends[2 * s + 1].t_end;
      if (later < newest_low)
        newest_low = later;
      if (later > newest_high)
        newest_high = later;
    end
    newest_high = newest_high + 1000.0;

    // just before two rounds every entry still holds, and discards, duplicates and old numbers keep no entry alive
    probe_time = newest_low + 2.0 * round - 5000.0;
    for (int s = 0; s < 8; s++) begin
      tb_copy c;
      c = queue_frame(s % 2, KIND_HSR, ring_source[s], s < 4 ? fresh[s] : restart[s], 60, 0);
      c.not_before = probe_time;
      probes.push_back(c);
    end
    begin
      tb_copy c;
      c = queue_frame(LANE_B, KIND_HSR, colliding_source(), 16'h0100, 60, 0);
      c.not_before = probe_time;
      probes.push_back(c);
    end
    wait_senders();
    foreach (probes[k])
      if (probes[k].t_seq >= newest_low + 2.0 * round)
        fail($sformatf("ageing probe %0d reached the table too late, at %0.1f ns", k, probes[k].t_seq));
    drain(1500.0);
    probes.delete();

    // after three rounds every entry is gone, and the colliding source takes the index
    wait_until(newest_high + 3.0 * round + 1000.0);
    for (int s = 0; s < 8; s++)
      sb.forget(ring_source[s]);
    sb.forget(neighbour_source());
    void'(queue_frame(LANE_B, KIND_HSR, colliding_source(), 16'h0101, 60, 0));
    drain(1500.0);
    void'(queue_frame(LANE_A, KIND_HSR, ring_source[0], fresh[0] + 16'd1, 60, 0));
    for (int s = 1; s < 8; s++)
      void'(queue_frame(LANE_A, KIND_HSR, ring_source[s], restart[s], 60, 0));
    drain(1500.0);

    // a stopped sweep removes nothing
    u_cfg.write(REG_SWEEP_INTERVAL, 32'h0);
    u_cfg.write(REG_MAX_AGE, 32'h1);
    wait_ns(2.0 * round);
    void'(queue_frame(LANE_A, KIND_HSR, ring_source[2], restart[2], 60, 0));
    drain(1500.0);

    // MAX_AGE 0 never ages out, while the age saturates at 7
    round = 512.0 * 2 * core_period;
    u_cfg.write(REG_MAX_AGE, 32'h0);
    u_cfg.write(REG_SWEEP_INTERVAL, 32'h2);
    wait_ns(9.5 * round);
    void'(queue_frame(LANE_A, KIND_HSR, ring_source[1], restart[1], 60, 0));
    drain(1500.0);
    u_cfg.write(REG_MAX_AGE, 32'h7);
    wait_ns(round + 2000.0);
    sb.forget_all();
    void'(queue_frame(LANE_A, KIND_HSR, ring_source[1], restart[1], 60, 0));
    void'(queue_frame(LANE_B, KIND_HSR, ring_source[1], restart[1], 60, 0));
    drain(1500.0);

    u_cfg.write(REG_SWEEP_INTERVAL, 32'h400);
    u_cfg.write(REG_MAX_AGE, 32'h4);
    traffic(4, 100);
    drain();
    check_counters();
  endtask

  // a ring break stops its recovered clock in mid-frame
  task automatic break_ring(int lane);
    tb_copy broken;
    tb_copy twin;
    bit [15:0] number;
    number = next_seq(lane);
    broken = queue_frame(lane, KIND_HSR, ring_source[lane], number, 300, 0);
    broken.cut_ok = 1;
    while (broken.t_seq == 0.0)
      @(posedge clk_tx);
    wait_ns(20 * 16.0);
    if (lane == LANE_A)
      rxa_stopped = 1;
    else
      rxb_stopped = 1;
    $display("clk_rx%s stopped at %0.1f ns", lane == LANE_A ? "a" : "b", $realtime);
    // the timeout closes the frame bad, and its cut-through copy runs dry on the other ring
    broken.bad = 1;
    sb.bump(REG_RX_TIMEOUT);
    sb.bump(REG_TX_ABORT);

    // the other ring and the interlink carry on, the broken frame's number included
    twin = queue_frame(1 - lane, KIND_HSR, ring_source[lane], number, 200, 0);
    for (int k = 0; k < 4; k++)
      void'(queue_frame(1 - lane, KIND_HSR, ring_source[2 + k], next_seq(2 + k), 100, 0));
    void'(queue_frame(LANE_I, KIND_PLAIN, link_source[lane], 0, 90, 0));
    while (rx_queue[1 - lane].size() > 0 || rx_queue[LANE_I].size() > 0 || (lane == LANE_A ? u_rxb.busy : u_rxa.busy) ||
           u_rxi.busy)
      @(posedge clk_tx);
    wait_ns(4000.0);
    if (!twin.got[LANE_I])
      fail($sformatf("interlink did not get number %04x from ring %s while ring %s was broken", number,
                     lane_name(1 - lane), lane_name(lane)));

    // words resume, and the rest of the broken frame is dropped
    rxa_stopped = 0;
    rxb_stopped = 0;
    drain(1500.0);
    traffic(4, 100);
    drain(1500.0);
  endtask

  task automatic test_ring_break();
    break_ring(LANE_A);
    break_ring(LANE_B);
    check_counters();
  endtask

  // a transmit reset while every port holds a copy in service, twice, each followed by an underrun on both rings
  task automatic test_tx_reset_held();
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < 3; p++)
        tx_mode[p] = TX_HOLD;
      for (int k = 0; k < 2 + round; k++) begin
        void'(queue_frame(LANE_A, KIND_HSR, ring_source[k], next_seq(k), 80, 0));
        void'(queue_frame(LANE_B, KIND_HSR, ring_source[k + 3], next_seq(k + 3), 90, 0));
        void'(queue_frame(LANE_I, KIND_PLAIN, link_source[k], 0, 70, 0));
      end
      wait_senders();
      wait_ns(3000.0);
      for (int p = 0; p < 3; p++)
        sb.received[p] = 0;
      sb.loosen_in_flight();
      pulse_reset(1'b0, 1'b0, 1'b0, 1'b1, 1'b0);
      // each port loses exactly its copy in service and keeps the copies queued behind it
      for (int p = 0; p < 3; p++)
        sb.bump(REG_TX_ABORT);
      wait_ns(1000.0);
      for (int p = 0; p < 3; p++)
        tx_mode[p] = TX_MAC;
      drain(1500.0);
      for (int p = 0; p < 3; p++)
        if (sb.received[p] != 3 + 2 * round)
          fail($sformatf("port %s sent %0d whole copies after rst_tx_n, expected %0d", lane_name(p), sb.received[p],
                         3 + 2 * round));
      check_counters();
      zero_counters();
      break_ring(LANE_A);
      break_ring(LANE_B);
      check_counters();
      zero_counters();
    end
    traffic(4, 100);
    drain(1500.0);
    check_counters();
  endtask

  // a frame of a burst, which may be cut or dropped anywhere
  function automatic tb_copy burst_frame(int lane, int kind, bit [47:0] sa, bit [15:0] seq, int length, bit bad);
    tb_copy c;
    c = queue_frame(lane, kind, sa, seq, length, bad, 1);
    c.loose = 1;
    c.cut_ok = 1;
    return c;
  endfunction

  // release walk under a burst of deaths
  // Ports A and B are held with room for two copies, so each later ring copy dies at its check. Bad HSR
  // frames then lose their pending interlink copy at the commit, which gives two walk jobs a frame. Two
  // transmit resets abort the copies in service, and then the copies queued behind them, while the walk is
  // still busy with long jobs.
  task automatic test_walk_burst();
    int rounds;
    real reset_step;
    rounds = 12;
    reset_step = 150.0;
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("reset_step_ns=%f", reset_step));
    u_cfg.write(REG_LIMIT_A, 32'h0000_FF02);
    u_cfg.write(REG_LIMIT_A + 1, 32'h0000_FF02);
    u_cfg.write(REG_LIMIT_A + 2, 32'h0000_FF3F);
    for (int p = 0; p < 3; p++)
      tx_mode[p] = TX_HOLD;
    sb.loose_all = 1;
    for (int round = 0; round < rounds; round++) begin
      tb_copy long_copy[2];
      bit [15:0] number;

      // long copies in service on every port, and the interlink copy that loses the race dies
      number = next_seq(0);
      void'(burst_frame(LANE_A, KIND_HSR, ring_source[0], number, MAX_FRAME, 0));
      void'(burst_frame(LANE_B, KIND_HSR, ring_source[0], number, MAX_FRAME, 0));
      wait_senders();
      wait_ns(1000.0);

      // long bad frames, then short ones on both rings
      long_copy[0] = burst_frame(LANE_A, KIND_HSR, ring_source[1], next_seq(1), MAX_FRAME, 1);
      long_copy[1] = burst_frame(LANE_B, KIND_HSR, ring_source[2], next_seq(2), MAX_FRAME, 1);
      for (int k = 0; k < 24; k++) begin
        void'(burst_frame(LANE_A, KIND_HSR, ring_source[3], next_seq(3), 20 + k % 3, 1));
        void'(burst_frame(LANE_B, KIND_HSR, ring_source[4], next_seq(4), 20 + k % 5, 1));
      end
      while (!long_copy[0].ended || !long_copy[1].ended)
        @(posedge clk_tx);

      // the aborts land at a different point of the walk in each round
      wait_ns(300.0 + reset_step * (round % 6));
      pulse_reset(1'b0, 1'b0, 1'b0, 1'b1, 1'b0);
      wait_ns(500.0 + 64.0 * (round % 5));
      pulse_reset(1'b0, 1'b0, 1'b0, 1'b1, 1'b0);
      wait_senders();
      wait_ns(2000.0);
    end

    for (int p = 0; p < 3; p++) begin
      tx_mode[p] = TX_MAC;
      u_cfg.write(REG_LIMIT_A + 8'(p), 32'h0000_8020);
    end
    drain();
    // The walk can still be releasing aborted copies after the ports fall quiet. A backlog of 16 jobs of 48
    // cells takes about 2,300 core cycles, so STATUS is read for up to 40 us before a shortfall counts.
    check_free_lists(100);
    zero_counters();
    traffic(4, 100);
    drain();
    check_counters();
  endtask

  // a frame behind one that wakes the block, against the same pair sent while the block is awake
  // The one-word frame is read a core cycle late while the gates open, and the frame behind it, which waits for
  // its close, keeps that delay to its first transmit word. A longer frame would catch up before its check.
  task automatic test_idle_wake();
    real latency[2][4];
    int later;
    // no sweep visit may meet a check
    u_cfg.write(REG_SWEEP_INTERVAL, 32'h0);
    u_cfg.write(REG_CONTROL, 32'h5);
    for (int p = 0; p < 3; p++)
      tx_mode[p] = TX_READY;
    drain(1500.0);

    // the clocks realign every 64 ns, so four offsets of one clk_rxa cycle cover its every phase against clk_core
    for (int offset = 0; offset < 4; offset++) begin
      for (int idle = 0; idle < 2; idle++) begin
        tb_copy short_frame;
        tb_copy c;
        realtime start;
        start = 64.0 * $ceil(($realtime + 2000.0) / 64.0) + 16.0 * offset;
        // a frame on the disabled ring B holds every region awake
        if (!idle) begin
          tb_copy keep;
          keep = queue_frame(LANE_B, KIND_PLAIN, ring_source[7], 0, 120, 0);
          keep.start_at = start - 320.0;
          keep.dropped_rx = 1;
        end
        short_frame = queue_frame(LANE_A, KIND_PLAIN, ring_source[6], 0, 2, 0, 1);
        short_frame.start_at = start;
        c = queue_frame(LANE_A, KIND_HSR, ring_source[offset], next_seq(offset), 60, 0);
        drain(1500.0);
        latency[idle][offset] = c.out_first[LANE_B] - c.t_first;
        $display("%s pair at offset %0d: %0.1f ns from the first receive word to the first word on port B",
                 idle ? "idle" : "awake", offset, latency[idle][offset]);
      end
    end

    later = 0;
    for (int offset = 0; offset < 4; offset++) begin
      real shift;
      shift = latency[1][offset] - latency[0][offset];
      if (shift > 0.5 * tx_period)
        later++;
      if (shift < -0.1 || shift > 0.1 && (shift < tx_period - 0.1 || shift > tx_period + 0.1))
        fail($sformatf("frame behind a wake-up at offset %0d is %0.1f ns later than the awake one, expected 0 or %0.1f",
                       offset, shift, tx_period));
    end
    $display("idle pairs later at %0d of 4 offsets", later);
    // A 12.8 ns delay moves a word sampled by clk_tx by 0 or 16 ns. Only one of the five clk_core phases in 64 ns
    // hides it, and the four offsets fall on four different phases, so at least three pairs are later.
    if (later < 3)
      fail($sformatf("a frame behind a wake-up was later at %0d of 4 offsets, expected at least 3", later));
    u_cfg.write(REG_CONTROL, 32'h7);
    u_cfg.write(REG_SWEEP_INTERVAL, 32'h400);
    check_counters();
  endtask

  // every slot of the release-walk job queue in use, the oldest waiting job a long one
  // After rst_core_n the queue starts at slot 0. Four over-limit copies and the long frames' check deaths take
  // slots 0 to 5 and the first long interlink job slot 6, so the second waits in slot 7 while aborts fill the rest.
  task automatic test_walk_full();
    tb_copy long_frame[2];

    // start from an empty job queue
    sb.loosen_in_flight();
    pulse_reset(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
    wait_clear_done();
    zero_counters();
    u_cfg.write(REG_LIMIT_A, 32'h0000_FF04);
    u_cfg.write(REG_LIMIT_A + 1, 32'h0000_FF04);
    u_cfg.write(REG_LIMIT_A + 2, 32'h0000_FF3F);
    for (int p = 0; p < 3; p++)
      tx_mode[p] = TX_HOLD;
    sb.loose_all = 1;

    // a copy in service and three queued on every port
    for (int k = 0; k < 4; k++) begin
      void'(burst_frame(LANE_A, KIND_HSR, ring_source[k % 2], next_seq(k % 2), 200, 0));
      void'(burst_frame(LANE_B, KIND_HSR, ring_source[k % 2 + 2], next_seq(k % 2 + 2), 200, 0));
    end
    wait_senders();
    wait_ns(1000.0);

    // ring copies over the limit of port B, one job each
    for (int k = 0; k < 4; k++)
      void'(burst_frame(LANE_A, KIND_HSR, ring_source[4], next_seq(4), 60, 0));
    wait_senders();
    wait_ns(1000.0);

    // long bad frames, whose interlink copies die at their ends, then short bad frames
    long_frame[0] = burst_frame(LANE_A, KIND_HSR, ring_source[5], next_seq(5), MAX_FRAME, 1);
    long_frame[1] = burst_frame(LANE_B, KIND_HSR, ring_source[6], next_seq(6), MAX_FRAME, 1);
    for (int k = 0; k < 4; k++) begin
      void'(burst_frame(LANE_A, KIND_HSR, ring_source[7], next_seq(7), 20, 1));
      void'(burst_frame(LANE_B, KIND_HSR, ring_source[3], next_seq(3), 20, 1));
    end
    while (!long_frame[0].ended || !long_frame[1].ended)
      @(posedge clk_tx);

    // transmit resets abort the copies in service while the walk releases the first long frame
    wait_ns(200.0);
    for (int r = 0; r < 5; r++) begin
      pulse_reset(1'b0, 1'b0, 1'b0, 1'b1, 1'b0);
      wait_ns(150.0);
    end
    wait_senders();
    wait_ns(3000.0);

    for (int p = 0; p < 3; p++) begin
      tx_mode[p] = TX_MAC;
      u_cfg.write(REG_LIMIT_A + 8'(p), 32'h0000_8020);
    end
    drain();
    check_free_lists(100);
    zero_counters();
    traffic(4, 100);
    drain();
    check_counters();
  endtask

  // a source whose candidate entries no other source of the bench uses
  function automatic bit [47:0] spare_source();
    bit taken[512];
    bit [47:0] candidate;
    for (int i = 0; i < 512; i++)
      taken[i] = 0;
    for (int s = 0; s < 8; s++) begin
      taken[table_index(ring_source[s])] = 1;
      taken[alternative_index(ring_source[s])] = 1;
    end
    for (int s = 0; s < 4; s++) begin
      taken[table_index(link_source[s])] = 1;
      taken[alternative_index(link_source[s])] = 1;
    end
    taken[table_index(neighbour_source())] = 1;
    taken[alternative_index(neighbour_source())] = 1;
    candidate = 48'h0050C2_700000;
    forever begin
      candidate = candidate + 48'h000000_030507;
      if (!taken[table_index(candidate)] && !taken[alternative_index(candidate)])
        return candidate;
    end
  endfunction

  // any transmit word while a test expects every port to stay idle
  bit ports_quiet = 0;
  string quiet_reason = "";

  always @(posedge clk_tx)
    if (ports_quiet && armed && (txa_tvalid || txb_tvalid || txi_tvalid)) begin
      fail($sformatf("port %s started a frame %s", txa_tvalid ? "A" : txb_tvalid ? "B" : "I", quiet_reason));
      ports_quiet = 0;
    end

  // the shortest HSR frame loses its whole tag on the way to the interlink
  task automatic test_hsr_shortest();
    for (int lane = 0; lane < 2; lane++) begin
      void'(queue_frame(lane, KIND_HSR, ring_source[lane], next_seq(lane), 18, 0));
      void'(queue_frame(lane, KIND_HSR, ring_source[lane + 2], next_seq(lane + 2), 19, 0));
      void'(queue_frame(lane, KIND_HSR, ring_source[lane + 4], next_seq(lane + 4), 20, 0));
    end
    drain(1500.0);
    check_counters();
  endtask

  // a ring frame cut between the port register and its fifo just as halfword 8 arrives
  // The frame has not reached its sequence word, so it must be closed bad without a check. The source's previous
  // number is marked on ring B first, so a check with any number far from it would count a discard.
  task automatic test_cut_before_sequence();
    bit [47:0] source;
    bit [15:0] number;
    bit [31:0] value;
    tb_copy cut;
    tb_copy twin;
    int sent;

    source = spare_source();
    number = 16'h0400;
    sent = 0;
    for (int round = 0; round < 2; round++) begin
      void'(queue_frame(LANE_B, KIND_HSR, source, number, 60, 0));
      drain(1500.0);
      number++;
      cut = queue_frame(LANE_B, KIND_HSR, source, number, 120, 0);
      while (cut.t_seq == 0.0)
        @(posedge clk_rxb);

      cut.bad = 1;
      cut.cut_ok = 1;
      cut.need[LANE_A] = NEED_MAY;

      // halfword 8 is driven at t_seq and sampled by the port one edge later
      if (round == 0) begin
        wait_until(cut.t_seq + rxb_period + 1.0);
        rxb_stopped = 1;
        $display("clk_rxb stopped at %0.1f ns with halfword 8 in the port register", $realtime);
        sb.bump(REG_RX_TIMEOUT);
        wait_ns(3000.0);
        rxb_stopped = 0;
      end else begin
        wait_until(cut.t_seq + rxb_period + 22.0);
        pulse_reset(1'b0, 1'b0, 1'b1, 1'b0, 1'b0);
      end

      // the copy on ring A is new and goes everywhere
      twin = queue_frame(LANE_A, KIND_HSR, source, number, 120, 0);
      drain(1500.0);
      if (!twin.got[LANE_B] || !twin.got[LANE_I])
        fail($sformatf("ring A copy of number %04x after its ring B copy was cut: sent on B %0d, on I %0d", number,
                       twin.got[LANE_B], twin.got[LANE_I]));
      if (cut.got[LANE_A])
        sent++;
      u_cfg.expect_read(REG_DISCARD + 1, 32'h0, round == 0 ? "DISCARD_B after a stop at halfword 8" :
                        "DISCARD_B after rst_rxb_n at halfword 8");
    end

    // a ring copy, if sent, may run dry before the abort reaches it
    u_cfg.read(REG_TX_ABORT, value);
    if (value > sent)
      fail($sformatf("TX_ABORT is %0d with %0d cut copies sent", value, sent));
    sb.count[REG_TX_ABORT] = value;
    sb.loose_all = 0;
    check_counters();
  endtask

  // a core reset while ring A's recovered clock is stopped between frames
  task automatic test_break_core_reset();
    tb_copy after[$];

    // both sides of ring A's fifo start from pointer 0
    pulse_reset(1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
    wait_clear_done();
    zero_counters();
    for (int k = 0; k < 4; k++)
      void'(queue_frame(LANE_A, KIND_HSR, ring_source[k], next_seq(k), 60 + k, 0));
    drain(1500.0);

    rxa_stopped = 1;
    $display("clk_rxa stopped at %0.1f ns", $realtime);
    wait_ns(1500.0);
    quiet_reason = "after rst_core_n with clk_rxa stopped and no frame in flight";
    ports_quiet = 1;
    pulse_reset(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
    sb.zero_counts();
    sb.loose_all = 0;
    wait_clear_done();
    wait_ns(2000.0);
    ports_quiet = 0;
    check_counters();

    // the lane takes new frames once its clock runs again
    rxa_stopped = 0;
    wait_ns(20 * rxa_period);
    for (int k = 0; k < 3; k++)
      after.push_back(queue_frame(LANE_A, KIND_HSR, ring_source[k + 4], next_seq(k + 4), 70 + k, 0));
    drain(1500.0);
    foreach (after[k])
      if (!after[k].got[LANE_B] || !after[k].got[LANE_I])
        fail($sformatf("frame %0d on ring A after its clock restarted: sent on B %0d, on I %0d", after[k].id,
                       after[k].got[LANE_B], after[k].got[LANE_I]));
  endtask

  // long bad frames end on all three lanes at once, and the walks of their dead copies meet short pairs at line rate
  task automatic test_walk_backlog();
    tb_copy long_frame[3];
    realtime start;
    for (int p = 0; p < 3; p++)
      tx_mode[p] = TX_READY;
    start = $realtime + 500.0;
    long_frame[0] = queue_frame(LANE_A, KIND_HSR, ring_source[0], next_seq(0), 1500, 1);
    long_frame[1] = queue_frame(LANE_B, KIND_HSR, ring_source[1], next_seq(1), 1500, 1);
    long_frame[2] = queue_frame(LANE_I, KIND_PLAIN, link_source[0], 0, 1500, 1);
    foreach (long_frame[k])
      long_frame[k].start_at = start;

    // pairs of 19 to 40 bytes, 12 to 15 idle cycles apart
    for (int k = 0; k < 14; k++) begin
      int source;
      bit [15:0] number;
      int length;
      source = 2 + k % 6;
      number = next_seq(source);
      length = 19 + (k * 37) % 22;
      void'(queue_frame(LANE_A, KIND_HSR, ring_source[source], number, length, 0, 12 + k % 4));
      void'(queue_frame(LANE_B, KIND_HSR, ring_source[source], number, length, 0, 12 + (k + 1) % 4));
    end
    drain();
    check_counters();
  endtask

  // rst_core_n while port B holds a word for tready, which comes back well after the release
  task automatic test_core_reset_held();
    tb_copy after[3];
    int sent;
    for (int p = 0; p < 3; p++)
      tx_mode[p] = TX_READY;
    void'(queue_frame(LANE_A, KIND_HSR, ring_source[0], next_seq(0), 600, 0));
    while (u_txb.frame.size() < 200)
      @(posedge clk_tx);
    tx_mode[LANE_B] = TX_HOLD;
    wait_ns(200.0);
    pulse_reset(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
    wait_ns(300.0);
    tx_mode[LANE_B] = TX_READY;
    wait_clear_done();
    drain(1500.0);
    zero_counters();

    // three copies for port B after the table clear
    for (int k = 0; k < 3; k++)
      after[k] = queue_frame(LANE_A, KIND_HSR, ring_source[k + 1], next_seq(k + 1), 64, 0);
    drain(1500.0);
    sent = 0;
    foreach (after[k])
      sent += after[k].got[LANE_B];
    if (sent != 3)
      fail($sformatf("port B sent %0d of the three copies queued after rst_core_n, expected 3", sent));
    check_counters();
  endtask

  // every port held until the cell pool is dry, then released in bursts while all three lanes receive long frames
  // The lengths are picked so that cells returned by a burst meet all three lanes waiting for one. Other lengths
  // rarely show that meeting.
  task automatic test_pool_dry();
    bit [31:0] value;
    wait_ns(64.0 * $ceil($realtime / 64.0) - $realtime);
    for (int p = 0; p < 3; p++) begin
      u_cfg.write(REG_LIMIT_A + 8'(p), 32'h0000_FF3F);
      tx_mode[p] = TX_HOLD;
    end
    sb.loose_all = 1;

    // a frame cut for want of a cell may or may not leave, so every copy is loose
    for (int k = 0; k < 10; k++)
      for (int lane = 0; lane < 3; lane++) begin
        tb_copy c;
        int kind;
        int source;
        source = (3 * k + lane) % 8;
        kind = lane == LANE_I || k % 2 == 1 ? KIND_PLAIN : KIND_HSR;
        c = queue_frame(lane, kind, lane == LANE_I ? link_source[k % 4] : ring_source[source],
                        kind == KIND_HSR ? next_seq(source) : 16'h0, 600 + (k * 397 + lane * 211 + 2848) % 937, 0);
        c.loose = 1;
        c.cut_ok = 1;
      end

    // 4 us bursts once the pool is dry
    wait_ns(24000.0);
    while (!senders_idle()) begin
      for (int p = 0; p < 3; p++)
        tx_mode[p] = TX_READY;
      wait_ns(4000.0);
      for (int p = 0; p < 3; p++)
        tx_mode[p] = TX_HOLD;
      wait_ns(4000.0);
    end
    for (int p = 0; p < 3; p++)
      tx_mode[p] = TX_READY;
    drain();

    // truncations for want of a cell, and no cut at any receive side
    u_cfg.read(REG_NO_BUFFER, value);
    $display("NO_BUFFER %0d with the cell pool dry", value);
    if (value == 0)
      fail("NO_BUFFER stayed 0, so the cell pool never ran dry");
    for (int lane = 0; lane < 3; lane++) begin
      u_cfg.expect_read(REG_RX_DROP + 8'(lane), 32'h0, {"RX_DROP_", lane_name(lane), " with the cell pool dry"});
      u_cfg.expect_read(REG_RX_BAD + 8'(lane), 32'h0, {"RX_BAD_", lane_name(lane), " with the cell pool dry"});
    end
    check_free_lists(100);
    for (int p = 0; p < 3; p++)
      u_cfg.write(REG_LIMIT_A + 8'(p), 32'h0000_8020);
    sb.retire();
    zero_counters();
    traffic(4, 100);
    drain();
    check_counters();
  endtask

  // main sequence
  initial begin
    start_bench();
    pick_sources();
    #(CORE_RESET_NS);
    rst_core_n = 1'b1;
    rst_rxa_n = 1'b1;
    rst_rxb_n = 1'b1;
    rst_tx_n = 1'b1;
    rst_cfg_n = 1'b1;
    armed = 1'b1;
    u_cfg.expect_read(REG_ID, ID_VALUE, "ID");
    wait_clear_done();
    // a run may chain several tests, separated by commas
    begin
      string names[$];
      int from;
      from = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          names.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
      foreach (names[k]) begin
        if (k > 0)
          next_test();
        $display("test %s", names[k]);
        case (names[k])
          "workload": test_workload();
          "duplicates": test_duplicates();
          "bad_copies": test_bad_copies();
          "prp": test_prp();
          "interlink": test_interlink();
          "backpressure": test_backpressure();
          "registers": test_registers();
          "latency": test_latency();
          "resets": test_resets();
          "reset_all": test_reset_all();
          "limits": test_limits();
          "ageing": test_ageing();
          "ring_break": test_ring_break();
          "tx_reset_held": test_tx_reset_held();
          "limit_exact": test_limit_exact();
          "no_buffer_both": test_no_buffer_both();
          "collision_ageing": test_collision_ageing();
          "walk_burst": test_walk_burst();
          "idle_wake": test_idle_wake();
          "walk_full": test_walk_full();
          "hsr_shortest": test_hsr_shortest();
          "cut_before_sequence": test_cut_before_sequence();
          "break_core_reset": test_break_core_reset();
          "walk_backlog": test_walk_backlog();
          "core_reset_held": test_core_reset_held();
          "pool_dry": test_pool_dry();
          "sweep_pace": test_sweep_pace();
          default: fail($sformatf("unknown test %s", names[k]));
        endcase
      end
    end
    finish_run();
  end

  // watchdog
  initial begin
    real limit_us;
    limit_us = 3000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: %s did not finish within %0.0f us", test_name, limit_us));
    finish_run();
  end

endmodule
