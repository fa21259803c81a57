`timescale 1ns/1ps

module late_copy_tb;

  import ddq_tb_pkg::*;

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

  logic [15:0] rx_tdata [3];
  logic [1:0]  rx_tkeep [3];
  logic        rx_tvalid [3];
  logic        rx_tlast [3];
  logic        rx_tuser [3];
  logic [15:0] tx_tdata [3];
  logic [1:0]  tx_tkeep [3];
  logic        tx_tvalid [3];
  logic        tx_tlast [3];
  logic        tx_tuser [3];
  logic        cfg_req;
  logic        cfg_we;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [7:0]  scan_out;

  initial begin
    for (int p = 0; p < 3; p++) begin
      rx_tdata[p] = '0;
      rx_tkeep[p] = '0;
      rx_tvalid[p] = 1'b0;
      rx_tlast[p] = 1'b0;
      rx_tuser[p] = 1'b0;
    end
  end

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
    .rxa_tdata(rx_tdata[0]),
    .rxa_tkeep(rx_tkeep[0]),
    .rxa_tvalid(rx_tvalid[0]),
    .rxa_tlast(rx_tlast[0]),
    .rxa_tuser(rx_tuser[0]),
    .rxb_tdata(rx_tdata[1]),
    .rxb_tkeep(rx_tkeep[1]),
    .rxb_tvalid(rx_tvalid[1]),
    .rxb_tlast(rx_tlast[1]),
    .rxb_tuser(rx_tuser[1]),
    .rxi_tdata(rx_tdata[2]),
    .rxi_tkeep(rx_tkeep[2]),
    .rxi_tvalid(rx_tvalid[2]),
    .rxi_tlast(rx_tlast[2]),
    .rxi_tuser(rx_tuser[2]),
    .txa_tdata(tx_tdata[0]),
    .txa_tkeep(tx_tkeep[0]),
    .txa_tvalid(tx_tvalid[0]),
    .txa_tlast(tx_tlast[0]),
    .txa_tuser(tx_tuser[0]),
    .txa_tready(1'b1),
    .txb_tdata(tx_tdata[1]),
    .txb_tkeep(tx_tkeep[1]),
    .txb_tvalid(tx_tvalid[1]),
    .txb_tlast(tx_tlast[1]),
    .txb_tuser(tx_tuser[1]),
    .txb_tready(1'b1),
    .txi_tdata(tx_tdata[2]),
    .txi_tkeep(tx_tkeep[2]),
    .txi_tvalid(tx_tvalid[2]),
    .txi_tlast(tx_tlast[2]),
    .txi_tuser(tx_tuser[2]),
    .txi_tready(1'b1),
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

  ddq_cfg_master u_cfg (
    .clk(clk_cfg),
    .rst_n(rst_n),
    .armed(rst_n),
    .req(cfg_req),
    .we(cfg_we),
    .addr(cfg_addr),
    .wdata(cfg_wdata),
    .ack(cfg_ack),
    .rdata(cfg_rdata)
  );

  // transmit capture
  class tx_frame;
    bytes_t data;
    bit user;
  endclass

  class port_log;
    tx_frame frames[$];
    bytes_t partial;

    function automatic void take(logic [15:0] data, logic [1:0] keep, logic last, logic user);
      tx_frame frame;
      partial.push_back(data[7:0]);
      if (keep[1])
        partial.push_back(data[15:8]);
      if (last) begin
        frame = new();
        frame.data = partial;
        frame.user = user;
        frames.push_back(frame);
        partial.delete();
      end
    endfunction

    function automatic int size();
      return frames.size();
    endfunction
  endclass

  port_log sent [3];

  initial begin
    for (int port = 0; port < 3; port++)
      sent[port] = new();
  end

  always @(posedge clk_tx) begin
    for (int port = 0; port < 3; port++)
      if (tx_tvalid[port])
        sent[port].take(tx_tdata[port], tx_tkeep[port], tx_tlast[port], tx_tuser[port]);
  end

  // receive drive, one frame and twelve idle words
  task automatic wait_rx_edge(int port);
    case (port)
      0: @(posedge clk_rxa);
      1: @(posedge clk_rxb);
      default: @(posedge clk_tx);
    endcase
  endtask

  realtime first_word [3];

  task automatic send(int port, bytes_t data, bit bad = 1'b0);
    int words;
    words = (data.size() + 1) / 2;
    for (int w = 0; w < words; w++) begin
      wait_rx_edge(port);
      if (w == 0)
        first_word[port] = $realtime;
      rx_tvalid[port] <= 1'b1;
      rx_tdata[port] <= {2 * w + 1 < data.size() ? data[2 * w + 1] : 8'h00, data[2 * w]};
      rx_tkeep[port] <= 2 * w + 1 < data.size() ? 2'b11 : 2'b01;
      rx_tlast[port] <= w == words - 1;
      rx_tuser[port] <= bad && w == words - 1;
    end
    repeat (12) begin
      wait_rx_edge(port);
      rx_tvalid[port] <= 1'b0;
      rx_tdata[port] <= '0;
      rx_tkeep[port] <= '0;
      rx_tlast[port] <= 1'b0;
      rx_tuser[port] <= 1'b0;
    end
  endtask

  // copies of one frame id sent on a port, good ones only when asked
  function automatic int copies(int port, int id, bit good_only);
    int found;
    found = 0;
    foreach (sent[port].frames[i])
      if (frame_id(sent[port].frames[i].data) == id && !(good_only && sent[port].frames[i].user))
        found++;
    return found;
  endfunction

  int passed = 0;
  int failed = 0;

  function automatic void check(bit ok, string name, string seen);
    if (ok) begin
      passed++;
      $display("PASS %s: %s", name, seen);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, seen);
    end
  endfunction

  // one source on both rings, minimum frames at line rate
  localparam bit [47:0] SOURCE = 48'h0050c2_4b0233;
  localparam int LENGTH = 60;
  localparam int SLOT_WORDS = LENGTH / 2 + 12;
  localparam int LEAD = 2;
  localparam int FOLLOW = 14;
  localparam bit [15:0] LATE = 16'h0100;

  // the good copy on ring B comes after this many later numbers, so it starts behind + 1 slots after ring A's
  int behind = FOLLOW;
  int follow;
  bit within_skew;
  realtime late_start [2];
  bit [31:0] value;
  bit [31:0] discard [3];
  bit [31:0] rx_bad_a;

  function automatic bit [15:0] number_at(int offset);
    return 16'(int'(LATE) + offset);
  endfunction

  function automatic bytes_t frame_of(int lane, bit [15:0] number);
    return build_hsr(int'(number), lane, SOURCE, number, LENGTH);
  endfunction

  initial begin
    void'($value$plusargs("behind=%d", behind));
    follow = behind > FOLLOW ? behind : FOLLOW;
    // the stated skew is WINDOW - 1 slots, and a copy WINDOW or more numbers behind is older than the window
    within_skew = behind + 1 <= WINDOW - 1;
    if (!within_skew && behind < WINDOW)
      $fatal(1, "the specification states no outcome for a copy %0d numbers behind", behind);
    #200;
    rst_n = 1'b1;
    do
      u_cfg.read(REG_STATUS, value);
    while (!value[0]);
    $display("number %04x bad on ring A, its good copy on ring B after %0d later numbers", LATE, behind);

    fork
      begin
        for (int k = -LEAD; k <= follow; k++) begin
          send(LANE_A, frame_of(LANE_A, number_at(k)), k == 0);
          if (k == 0)
            late_start[LANE_A] = first_word[LANE_A];
        end
      end
      begin
        for (int k = -LEAD; k < 0; k++)
          send(LANE_B, frame_of(LANE_B, number_at(k)));
        repeat (SLOT_WORDS)
          wait_rx_edge(LANE_B);
        for (int k = 1; k <= behind; k++)
          send(LANE_B, frame_of(LANE_B, number_at(k)));
        send(LANE_B, frame_of(LANE_B, LATE));
        late_start[LANE_B] = first_word[LANE_B];
        for (int k = behind + 1; k <= follow; k++)
          send(LANE_B, frame_of(LANE_B, number_at(k)));
      end
    join
    #5000;
    for (int lane = 0; lane < 3; lane++)
      u_cfg.read(REG_DISCARD + 8'(lane), discard[lane]);
    u_cfg.read(REG_RX_BAD, rx_bad_a);

    // verdict
    begin
      int others_wrong;
      string wrong;
      string cause;
      others_wrong = 0;
      wrong = "";
      cause = "";
      for (int k = -LEAD; k <= follow; k++) begin
        int id;
        id = int'(number_at(k));
        if (k != 0 && (copies(LANE_I, id, 0) != 1 || copies(LANE_I, id, 1) != 1)) begin
          others_wrong++;
          wrong = {wrong, $sformatf(" %04x (%0d)", id, copies(LANE_I, id, 0))};
        end
      end
      $display("number %04x on ring A: %0d good and %0d bad copies, on ring B: %0d good and %0d bad copies",
               LATE, copies(LANE_A, int'(LATE), 1), copies(LANE_A, int'(LATE), 0) - copies(LANE_A, int'(LATE), 1),
               copies(LANE_B, int'(LATE), 1), copies(LANE_B, int'(LATE), 0) - copies(LANE_B, int'(LATE), 1));
      $display("DISCARD_A %0d, DISCARD_B %0d, DISCARD_I %0d, RX_BAD_A %0d", discard[0], discard[1], discard[2],
               rx_bad_a);
      $display("first words of the two copies %0.1f ns apart, the stated skew is %0.1f ns",
               late_start[LANE_B] - late_start[LANE_A], (WINDOW - 1) * 672.0);
      if (copies(LANE_I, int'(LATE), 0) == 0 && discard[LANE_B] > 0)
        cause = $sformatf(", the ring B copy was discarded at its check, %0d below the newest number and so older than the %0d-number window",
                          behind, WINDOW);
      else if (copies(LANE_I, int'(LATE), 0) == 0)
        cause = ", the ring B copy passed its check but the window had moved past it by its end";
      if (within_skew)
        check(copies(LANE_I, int'(LATE), 0) == 1 && copies(LANE_I, int'(LATE), 1) == 1, "late good copy delivered",
              $sformatf("interlink sent number %04x %0d times, %0d of them good%s", LATE, copies(LANE_I, int'(LATE), 0),
                        copies(LANE_I, int'(LATE), 1), cause));
      else
        check(copies(LANE_I, int'(LATE), 0) == 0 && copies(LANE_A, int'(LATE), 0) == 0 && discard[LANE_B] == 1,
              "copy beyond the skew removed as old",
              $sformatf("number %04x sent %0d times on the interlink and %0d times on ring A, DISCARD_B %0d, expected 0, 0 and 1",
                        LATE, copies(LANE_I, int'(LATE), 0), copies(LANE_A, int'(LATE), 0), discard[LANE_B]));
      check(others_wrong == 0, "other numbers delivered once",
            others_wrong == 0 ? $sformatf("each of the %0d other numbers sent once and good", LEAD + follow) :
                                $sformatf("%0d numbers not sent exactly once:%s", others_wrong, wrong));
    end
    if (errors > 0)
      check(0, "register port", $sformatf("%0d bench errors", errors));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200us;
    $display("FAIL watchdog: run did not finish");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
