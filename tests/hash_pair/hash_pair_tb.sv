`timescale 1ns/1ps

module hash_pair_tb;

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
  endclass

  class port_log;
    tx_frame frames[$];
    bytes_t partial;

    function automatic void take(logic [15:0] data, logic [1:0] keep, logic last);
      tx_frame frame;
      partial.push_back(data[7:0]);
      if (keep[1])
        partial.push_back(data[15:8]);
      if (last) begin
        frame = new();
        frame.data = partial;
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
        sent[port].take(tx_tdata[port], tx_tkeep[port], tx_tlast[port]);
  end

  // receive drive, one frame and twelve idle words
  task automatic wait_rx_edge(int port);
    case (port)
      0: @(posedge clk_rxa);
      1: @(posedge clk_rxb);
      default: @(posedge clk_tx);
    endcase
  endtask

  task automatic send(int port, bytes_t data);
    int words;
    words = (data.size() + 1) / 2;
    for (int w = 0; w < words; w++) begin
      wait_rx_edge(port);
      rx_tvalid[port] <= 1'b1;
      rx_tdata[port] <= {2 * w + 1 < data.size() ? data[2 * w + 1] : 8'h00, data[2 * w]};
      rx_tkeep[port] <= 2 * w + 1 < data.size() ? 2'b11 : 2'b01;
      rx_tlast[port] <= w == words - 1;
    end
    repeat (12) begin
      wait_rx_edge(port);
      rx_tvalid[port] <= 1'b0;
      rx_tdata[port] <= '0;
      rx_tkeep[port] <= '0;
      rx_tlast[port] <= 1'b0;
    end
  endtask

  // copies of one frame id sent on a port from entry first on
  function automatic int copies(int port, int id, int first);
    int found;
    found = 0;
    for (int i = first; i < sent[port].size(); i++)
      if (frame_id(sent[port].frames[i].data) == id)
        found++;
    return found;
  endfunction

  function automatic bytes_t copy_of(int port, int id, bytes_t fallback);
    foreach (sent[port].frames[i])
      if (frame_id(sent[port].frames[i].data) == id)
        return sent[port].frames[i].data;
    return fallback;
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

  // two interlink sources on one primary index, then two more that share both candidates with X
  localparam bit [47:0] SOURCE_X = 48'h0050c2_3a0117;
  localparam bit [47:0] SOURCE_Y = SOURCE_X ^ 48'h000000_000201;
  localparam int Y_FRAMES = 3;
  localparam int SHARED_FRAMES = 2;
  localparam bit [15:0] X_NUMBER = 16'd5;

  // the second holds X's alternative entry, the third finds both entries held
  bit [47:0] shared_source [2];
  bytes_t shared_frame [2][SHARED_FRAMES];
  bytes_t shared_back [2][SHARED_FRAMES][2];
  int shared_out [2][2];

  function automatic int shared_id(int which, int k);
    return 2 + Y_FRAMES + which * SHARED_FRAMES + k;
  endfunction

  function automatic bit [15:0] shared_number(int which, int k);
    return X_NUMBER + 16'(1 + Y_FRAMES + which * SHARED_FRAMES + k);
  endfunction

  bytes_t none;
  bytes_t x_frame;
  bytes_t y_frame [Y_FRAMES];
  bytes_t x_back [2];
  bytes_t y_back [Y_FRAMES][2];
  bit [31:0] value;
  bit [31:0] collision_first;
  bit [31:0] collision_back;
  bit [31:0] discard_back [3];
  bit [31:0] il_seq_after;
  int first_back [3];
  int y_out [2];

  initial begin
    #200;
    rst_n = 1'b1;
    do
      u_cfg.read(REG_STATUS, value);
    while (!value[0]);
    $display("sources %012x and %012x, table index %0d and %0d", SOURCE_X, SOURCE_Y, table_index(SOURCE_X),
             table_index(SOURCE_Y));
    if (table_index(SOURCE_X) != table_index(SOURCE_Y))
      $fatal(1, "sources do not share a table index");
    for (int which = 0; which < 2; which++) begin
      shared_source[which] = same_candidates(SOURCE_X, which);
      if (shared_source[which] == SOURCE_X)
        $fatal(1, "no source shares both candidate indices of X");
    end
    $display("sources %012x and %012x share index %0d and alternative %0d with X", shared_source[0],
             shared_source[1], table_index(SOURCE_X), alternative_index(SOURCE_X));

    // frame 5 of X sent both ways round
    u_cfg.write(REG_IL_SEQ, 32'(X_NUMBER));
    x_frame = build_plain(1, LANE_I, SOURCE_X, 60);
    send(LANE_I, x_frame);
    #4000;
    $display("X frame 5 first pass: %0d copies on ring A, %0d on ring B, tagged as expected on A %0d, on B %0d",
             copies(LANE_A, 1, 0), copies(LANE_B, 1, 0), copy_of(LANE_A, 1, none) == insert_tag(x_frame, X_NUMBER),
             copy_of(LANE_B, 1, none) == insert_tag(x_frame, X_NUMBER));

    // Y frames on their first pass
    for (int k = 0; k < Y_FRAMES; k++) begin
      y_frame[k] = build_plain(2 + k, LANE_I, SOURCE_Y, 60);
      send(LANE_I, y_frame[k]);
    end

    // frames of the sources that share both candidates
    for (int which = 0; which < 2; which++)
      for (int k = 0; k < SHARED_FRAMES; k++) begin
        shared_frame[which][k] = build_plain(shared_id(which, k), LANE_I, shared_source[which], 60);
        send(LANE_I, shared_frame[which][k]);
      end
    #4000;
    u_cfg.read(REG_COLLISION, collision_first);
    u_cfg.read(REG_IL_SEQ, il_seq_after);
    for (int which = 0; which < 2; which++)
      for (int port = 0; port < 2; port++) begin
        shared_out[which][port] = 0;
        for (int k = 0; k < SHARED_FRAMES; k++)
          shared_out[which][port] += copies(port, shared_id(which, k), 0);
      end
    for (int port = 0; port < 2; port++) begin
      y_out[port] = 0;
      for (int k = 0; k < Y_FRAMES; k++)
        y_out[port] += copies(port, 2 + k, 0);
    end
    $display("Y frames on first pass: %0d of %0d sent on ring A, %0d of %0d on ring B, COLLISION %0d, IL_SEQ %0d",
             y_out[0], Y_FRAMES, y_out[1], Y_FRAMES, collision_first, il_seq_after);

    // each copy returns on the ring opposite to the port that sent it, and a frame that was not sent returns as
    // it should have been tagged, with the interlink numbers after X's
    x_back[LANE_A] = copy_of(LANE_B, 1, insert_tag(x_frame, X_NUMBER));
    x_back[LANE_B] = copy_of(LANE_A, 1, insert_tag(x_frame, X_NUMBER));
    for (int k = 0; k < Y_FRAMES; k++) begin
      y_back[k][LANE_A] = copy_of(LANE_B, 2 + k, insert_tag(y_frame[k], X_NUMBER + 16'(1 + k)));
      y_back[k][LANE_B] = copy_of(LANE_A, 2 + k, insert_tag(y_frame[k], X_NUMBER + 16'(1 + k)));
    end
    for (int which = 0; which < 2; which++)
      for (int k = 0; k < SHARED_FRAMES; k++) begin
        shared_back[which][k][LANE_A] = copy_of(LANE_B, shared_id(which, k),
                                                insert_tag(shared_frame[which][k], shared_number(which, k)));
        shared_back[which][k][LANE_B] = copy_of(LANE_A, shared_id(which, k),
                                                insert_tag(shared_frame[which][k], shared_number(which, k)));
      end

    // returning frames
    for (int port = 0; port < 3; port++)
      first_back[port] = sent[port].size();
    fork
      begin
        send(LANE_A, x_back[LANE_A]);
        for (int k = 0; k < Y_FRAMES; k++)
          send(LANE_A, y_back[k][LANE_A]);
        for (int which = 0; which < 2; which++)
          for (int k = 0; k < SHARED_FRAMES; k++)
            send(LANE_A, shared_back[which][k][LANE_A]);
      end
      begin
        #300;
        send(LANE_B, x_back[LANE_B]);
        for (int k = 0; k < Y_FRAMES; k++)
          send(LANE_B, y_back[k][LANE_B]);
        for (int which = 0; which < 2; which++)
          for (int k = 0; k < SHARED_FRAMES; k++)
            send(LANE_B, shared_back[which][k][LANE_B]);
      end
    join
    #5000;
    u_cfg.read(REG_COLLISION, collision_back);
    for (int lane = 0; lane < 3; lane++)
      u_cfg.read(REG_DISCARD + 8'(lane), discard_back[lane]);
    collision_back = collision_back - collision_first;

    // verdict
    begin
      int x_leaked;
      int y_leaked;
      string detail;
      x_leaked = copies(LANE_A, 1, first_back[LANE_A]) + copies(LANE_B, 1, first_back[LANE_B]) +
                 copies(LANE_I, 1, first_back[LANE_I]);
      y_leaked = 0;
      detail = "";
      for (int k = 0; k < Y_FRAMES; k++)
        y_leaked += copies(LANE_A, 2 + k, first_back[LANE_A]) + copies(LANE_B, 2 + k, first_back[LANE_B]) +
                    copies(LANE_I, 2 + k, first_back[LANE_I]);
      for (int port = 0; port < 3; port++)
        detail = {detail, $sformatf(" %s %0d,", lane_name(port), sent[port].size() - first_back[port])};
      $display("returning frames: DISCARD_A %0d, DISCARD_B %0d, DISCARD_I %0d, COLLISION %0d more", discard_back[0],
               discard_back[1], discard_back[2], collision_back);
      check(x_leaked == 0, "returning X frame removed",
            $sformatf("2 copies of X frame 5 returned, %0d sent on (frames out after the return:%s)", x_leaked,
                      detail.substr(0, detail.len() - 2)));
      check(y_leaked == 0, "returning Y frames removed",
            $sformatf("%0d copies of Y frames returned, %0d sent on", 2 * Y_FRAMES, y_leaked));
      check(y_out[0] == Y_FRAMES && y_out[1] == Y_FRAMES, "Y frames reach both rings",
            $sformatf("ring A sent %0d of %0d, ring B sent %0d of %0d, COLLISION counted %0d", y_out[0], Y_FRAMES,
                      y_out[1], Y_FRAMES, collision_first));
      check(shared_out[0][0] == SHARED_FRAMES && shared_out[0][1] == SHARED_FRAMES,
            "second source on X's alternative reaches both rings",
            $sformatf("ring A sent %0d of %0d, ring B sent %0d of %0d", shared_out[0][0], SHARED_FRAMES,
                      shared_out[0][1], SHARED_FRAMES));
      check(shared_out[1][0] == 0 && shared_out[1][1] == 0 && collision_first == SHARED_FRAMES,
            "third source dropped and counted",
            $sformatf("ring A sent %0d, ring B sent %0d of its %0d frames, COLLISION %0d, expected %0d",
                      shared_out[1][0], shared_out[1][1], SHARED_FRAMES, collision_first, SHARED_FRAMES));
      for (int which = 0; which < 2; which++) begin
        int leaked;
        leaked = 0;
        for (int k = 0; k < SHARED_FRAMES; k++)
          for (int port = 0; port < 3; port++)
            leaked += copies(port, shared_id(which, k), first_back[port]);
        check(leaked == 0, which == 0 ? "returning frames of the second source removed" :
                                        "returning frames of the third source removed",
              $sformatf("%0d copies returned, %0d sent on", 2 * SHARED_FRAMES, leaked));
      end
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
