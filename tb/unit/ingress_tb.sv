module ingress_tb;
  timeunit 1ns;
  timeprecision 1ps;

  parameter int DEPTH = 32;

  logic clk_rx = 1'b0;
  logic clk_core = 1'b0;
  logic rst_rx_n = 1'b0;
  logic rst_core_n = 1'b0;

  always #8.0 clk_rx = ~clk_rx;
  always #6.4 clk_core = ~clk_core;

  logic [15:0] rx_tdata = '0;
  logic [1:0]  rx_tkeep = '0;
  logic        rx_tvalid = 1'b0;
  logic        rx_tlast = 1'b0;
  logic        rx_tuser = 1'b0;
  logic        table_ready = 1'b0;
  logic        out_ready = 1'b1;

  logic        rst_core_sync_n;
  logic        rx_in_reset;
  logic        rst_rx_sync_n;
  logic        core_in_reset_rx;
  logic        out_valid;
  logic [15:0] out_data;
  logic        out_last;
  logic        out_bad;
  logic        out_onebyte;
  logic        frame_open;
  logic        fifo_not_empty;
  logic        wake;
  logic        ingress_drop;
  logic        ingress_timeout;

  // reset network, ring A side as the port
  ddq_reset_control u_reset (
    .clk_core(clk_core),
    .clk_rxa(clk_rx),
    .clk_rxb(clk_rx),
    .clk_tx(clk_rx),
    .clk_cfg(clk_rx),
    .rst_core_n(rst_core_n),
    .rst_rxa_n(rst_rx_n),
    .rst_rxb_n(1'b1),
    .rst_tx_n(1'b1),
    .rst_cfg_n(1'b1),
    .test_mode(1'b0),
    .rst_core_sync_n(rst_core_sync_n),
    .rxa_in_reset(rx_in_reset),
    .rxb_in_reset(),
    .tx_in_reset(),
    .cfg_in_reset(),
    .rst_rxa_sync_n(rst_rx_sync_n),
    .core_in_reset_rxa(core_in_reset_rx),
    .rst_rxb_sync_n(),
    .core_in_reset_rxb(),
    .rst_tx_sync_n(),
    .core_in_reset_tx(),
    .rst_cfg_sync_n(),
    .core_in_reset_cfg()
  );

  ddq_ingress #(
    .FIFO_DEPTH(DEPTH)
  ) dut (
    .test_mode(1'b0),
    .clk_rx(clk_rx),
    .rst_rx_sync_n(rst_rx_sync_n),
    .core_in_reset_rx(core_in_reset_rx),
    .rx_tdata(rx_tdata),
    .rx_tkeep(rx_tkeep),
    .rx_tvalid(rx_tvalid),
    .rx_tlast(rx_tlast),
    .rx_tuser(rx_tuser),
    .clk_free(clk_core),
    .gclk(clk_core),
    .rst_core_sync_n(rst_core_sync_n),
    .rx_in_reset(rx_in_reset),
    .table_ready(table_ready),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_last(out_last),
    .out_bad(out_bad),
    .out_onebyte(out_onebyte),
    .out_ready(out_ready),
    .frame_open(frame_open),
    .fifo_not_empty(fifo_not_empty),
    .wake(wake),
    .ingress_drop(ingress_drop),
    .ingress_timeout(ingress_timeout)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("error at %0.1f ns: %s", $realtime, name);
    end
  endtask

  // frames seen by the parser
  typedef logic [18:0] word_t;
  typedef word_t frame_t [$];

  frame_t received [$];
  frame_t current;
  int drops = 0;
  int timeouts = 0;
  int words_popped = 0;
  bit x_seen = 0;

  always @(posedge clk_core) begin
    if (rst_core_sync_n && $isunknown({out_valid, frame_open, ingress_drop, ingress_timeout})) begin
      x_seen = 1;
    end
    // the parser is reset with the core, so a frame it had open is gone
    if (!rst_core_sync_n) begin
      current = {};
    end
    if (ingress_drop) begin
      drops++;
    end
    if (ingress_timeout) begin
      timeouts++;
    end
    if (out_valid && out_ready) begin
      current.push_back({out_onebyte, out_bad, out_last, out_data});
      words_popped++;
      if (out_last) begin
        received.push_back(current);
        current = {};
      end
    end
  end

  // receive stream driver
  task automatic idle(int cycles);
    repeat (cycles) begin
      @(posedge clk_rx);
      #1;
      rx_tvalid = 1'b0;
      rx_tlast = 1'b0;
      rx_tuser = 1'b0;
      rx_tkeep = 2'b00;
    end
  endtask

  function automatic logic [15:0] pattern(int tag, int index);
    return {8'(tag), 8'(index)};
  endfunction

  // a stall breaks the receive rule on purpose, to reach the timeout
  task automatic send(int tag, int length, int first = 0, int last = -1, bit onebyte = 0, bit bad = 0,
                      int stall_at = -1, int stall = 0);
    if (last < 0) begin
      last = length;
    end
    for (int i = first; i < last; i++) begin
      if (i == stall_at) begin
        idle(stall);
      end
      @(posedge clk_rx);
      #1;
      rx_tvalid = 1'b1;
      rx_tdata = pattern(tag, i);
      rx_tlast = (i == length - 1);
      rx_tuser = (i == length - 1) && bad;
      rx_tkeep = (i == length - 1 && onebyte) ? 2'b01 : 2'b11;
    end
  endtask

  function automatic frame_t expected(int tag, int length, bit onebyte = 0, bit bad = 0);
    frame_t words;
    for (int i = 0; i < length; i++) begin
      words.push_back({onebyte && i == length - 1, bad && i == length - 1, i == length - 1, pattern(tag, i)});
    end
    return words;
  endfunction

  function automatic bit is_abort(word_t word);
    return word == {1'b0, 1'b1, 1'b1, 16'h0000};
  endfunction

  task automatic settle(int cycles = 80);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic expect_frame(frame_t words, string name);
    frame_t got;
    check(received.size() > 0, {name, ": frame arrived"});
    if (received.size() > 0) begin
      got = received.pop_front();
      check(got == words, {name, ": words match"});
      if (got != words) begin
        $display("  got %0d words, expected %0d", got.size(), words.size());
      end
    end
  endtask

  task automatic expect_nothing(string name);
    check(received.size() == 0 && current.size() == 0, {name, ": nothing else arrived"});
    foreach (received[i]) begin
      $display("  frame of %0d words from %04x to %04x", received[i].size(), received[i][0][15:0], received[i][$][15:0]);
    end
    if (current.size() > 0) begin
      $display("  open frame of %0d words from %04x", current.size(), current[0][15:0]);
    end
    while (received.size() > 0) begin
      void'(received.pop_front());
    end
    current = {};
  endtask

  task automatic core_reset();
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b0;
    #160;
    rst_core_n = 1'b1;
  endtask

  task automatic rx_reset();
    @(posedge clk_rx);
    #1;
    rst_rx_n = 1'b0;
    #64;
    rst_rx_n = 1'b1;
  endtask

  // wait until the core reports ready to the receive side
  task automatic wait_ready();
    int limit;
    limit = 0;
    while (!(dut.ready_rx && !core_in_reset_rx) && limit < 1000) begin
      @(posedge clk_rx);
      limit++;
    end
    check(limit < 1000, "receive side reports ready");
  endtask

  int drops_before;
  int timeouts_before;
  frame_t got;

  initial begin
    #30;
    rst_rx_n = 1'b1;
    rst_core_n = 1'b1;
    idle(10);

    // table clear not done
    send(1, 20);
    idle(20);
    settle();
    expect_nothing("frame before the table clear ends");
    check(drops == 1, "frame before the table clear ends is counted as a drop");

    table_ready = 1'b1;
    wait_ready();
    idle(5);

    // whole frames
    send(2, 30);
    idle(12);
    send(3, 31, .onebyte(1));
    idle(12);
    send(4, 40, .bad(1));
    idle(12);
    settle();
    expect_frame(expected(2, 30), "plain frame");
    expect_frame(expected(3, 31, .onebyte(1)), "one-byte last word");
    expect_frame(expected(4, 40, .bad(1)), "bad frame");
    expect_nothing("whole frames");
    check(drops == 1 && timeouts == 0, "no drop or timeout with whole frames");

    // back-to-back frames
    send(5, 20);
    send(6, 21);
    idle(12);
    settle();
    expect_frame(expected(5, 20), "first of back-to-back frames");
    expect_frame(expected(6, 21), "second of back-to-back frames");
    expect_nothing("back-to-back frames");

    // receive reset in mid-frame
    drops_before = drops;
    fork
      send(7, 200);
      begin
        repeat (20) @(posedge clk_rx);
        rx_reset();
      end
    join
    send(8, 25);
    idle(12);
    settle(200);
    check(received.size() >= 1, "frame cut by a receive reset");
    if (received.size() >= 1) begin
      got = received.pop_front();
      check(is_abort(got[$]), "frame cut by a receive reset ends with an abort word");
      check(got.size() <= 24, "frame cut by a receive reset is short");
    end
    expect_frame(expected(8, 25), "frame after a receive reset");
    expect_nothing("receive reset in mid-frame");
    check(drops == drops_before, "rest of the cut frame is not taken as a new frame and dropped");

    // frame right after a receive reset
    rx_reset();
    idle(1);
    send(9, 22);
    idle(12);
    settle(200);
    check(received.size() <= 1, "at most one frame right after a receive reset");
    if (received.size() == 1) begin
      expect_frame(expected(9, 22), "frame right after a receive reset");
    end
    check(x_seen == 0, "no unknown control output after the receive reset");
    wait_ready();
    idle(5);
    send(10, 23);
    idle(12);
    settle();
    expect_frame(expected(10, 23), "frame once the receive reset has been seen");
    expect_nothing("receive reset then frame");

    // core reset in mid-frame
    fork
      send(11, 200);
      begin
        repeat (30) @(posedge clk_rx);
        core_reset();
      end
    join
    idle(12);
    settle();
    expect_nothing("frame cut by a core reset");
    wait_ready();
    idle(5);
    send(12, 26);
    idle(12);
    settle();
    expect_frame(expected(12, 26), "frame after a core reset");
    expect_nothing("core reset in mid-frame");
    drops = 0;

    // clear with a frame open at the parser
    out_ready = 1'b1;
    fork
      send(13, 300);
      begin
        repeat (40) @(posedge clk_rx);
        rx_reset();
      end
    join
    idle(12);
    settle(200);
    check(received.size() == 1, "open frame closed on the clear");
    if (received.size() == 1) begin
      got = received.pop_front();
      check(is_abort(got[$]), "open frame closed on the clear by an abort word");
      check(got.size() >= 20 && got.size() <= 42, "open frame closed on the clear after its words so far");
      for (int i = 0; i + 1 < got.size(); i++) begin
        check(got[i] == {3'b000, pattern(13, i)}, "words before the abort are the frame's own");
      end
    end
    expect_nothing("clear with an open frame");
    wait_ready();
    idle(5);

    // short stall
    timeouts_before = timeouts;
    send(14, 40, .stall_at(20), .stall(30));
    idle(12);
    settle();
    expect_frame(expected(14, 40), "frame with a short stall");
    check(timeouts == timeouts_before, "short stall gives no timeout");

    // timeout and discard to the last word
    send(15, 40, .last(20));
    idle(1);
    repeat (80) @(posedge clk_core);
    check(timeouts == timeouts_before + 1, "stall of 64 core cycles gives one timeout");
    check(received.size() == 1, "timed-out frame closed");
    if (received.size() == 1) begin
      got = received.pop_front();
      check(got.size() == 21, "timed-out frame has its words so far and one more");
      check(is_abort(got[$]), "timed-out frame ends with an abort word");
    end
    send(15, 40, .first(20));
    idle(12);
    send(16, 24);
    idle(12);
    settle();
    expect_frame(expected(16, 24), "frame after the discarded rest");
    expect_nothing("timeout");
    check(timeouts == timeouts_before + 1, "one timeout in all");

    // parser holding the FIFO
    out_ready = 1'b0;
    send(17, 12);
    idle(12);
    repeat (150) @(posedge clk_core);
    check(timeouts == timeouts_before + 1, "no timeout while the parser holds the FIFO");
    out_ready = 1'b1;
    settle();
    expect_frame(expected(17, 12), "frame held by the parser");
    expect_nothing("held frame");

    // nearly full FIFO
    drops_before = drops;
    out_ready = 1'b0;
    send(18, 100);
    idle(12);
    send(19, 20);
    idle(12);
    repeat (40) @(posedge clk_core);
    check(drops == drops_before + 2, "truncated and refused frames counted as drops");
    check(received.size() == 0 && current.size() == 0, "nothing passes while the parser is held");
    out_ready = 1'b1;
    settle();
    check(received.size() == 1, "truncated frame delivered");
    if (received.size() == 1) begin
      got = received.pop_front();
      check(got.size() == DEPTH, "truncated frame fills the FIFO exactly");
      check(is_abort(got[$]), "truncated frame ends with an abort word");
      for (int i = 0; i + 1 < got.size(); i++) begin
        check(got[i] == {3'b000, pattern(18, i)}, "truncated frame keeps its first words");
      end
    end
    expect_nothing("full FIFO");
    send(20, 30);
    idle(12);
    settle();
    expect_frame(expected(20, 30), "frame after the full FIFO");

    // frame that fills the FIFO
    out_ready = 1'b0;
    send(21, DEPTH);
    idle(12);
    repeat (40) @(posedge clk_core);
    out_ready = 1'b1;
    settle();
    expect_frame(expected(21, DEPTH), "frame that fits the FIFO");
    expect_nothing("frame that fits");

    check(x_seen == 0, "no unknown control output");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("error: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
