module egress_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANE = 1;

  logic clk = 1'b0;
  logic clk_tx = 1'b0;
  logic rst_n = 1'b0;
  logic rst_tx_sync_n = 1'b0;
  logic tx_in_reset = 1'b0;
  logic core_in_reset_tx = 1'b0;

  logic head_valid = 1'b0;
  logic [7:0] head_first_cell = '0;
  logic [1:0] head_kind = '0;
  logic [15:0] head_seq = '0;
  logic [10:0] head_length = '0;
  logic head_complete = 1'b0;
  logic take;
  logic svc_complete = 1'b0;
  logic cell_done_valid;
  logic [7:0] cell_done_cell;
  logic cell_done_ready = 1'b0;
  logic end_valid;
  logic end_abort;
  logic [7:0] end_cell;
  logic [5:0] end_done_cells;
  logic end_ready = 1'b0;
  logic [2:0][9:0] prog_hw = '0;
  logic rd_valid;
  logic [1:0] rd_bank;
  logic [8:0] rd_addr;
  logic rd_ready = 1'b0;
  logic [3:0][31:0] rd_data = '0;
  logic lk_valid;
  logic [7:0] lk_cell;
  logic lk_ready = 1'b0;
  logic [31:0] lk_data = '0;
  logic cnt_tx_frames;
  logic cnt_tx_abort;
  logic busy;
  logic [15:0] tx_tdata;
  logic [1:0] tx_tkeep;
  logic tx_tvalid;
  logic tx_tlast;
  logic tx_tuser;
  logic tx_tready = 1'b0;

  always #6.4 clk = ~clk;
  always #8.0 clk_tx = ~clk_tx;

  ddq_egress #(
    .PORT(1),
    .FIFO_DEPTH(32)
  ) u_dut (
    .test_mode(1'b0),
    .clk(clk),
    .rst_n(rst_n),
    .tx_in_reset(tx_in_reset),
    .head_valid(head_valid),
    .head_desc(6'd0),
    .head_first_cell(head_first_cell),
    .head_lane(2'(LANE)),
    .head_kind(head_kind),
    .head_seq(head_seq),
    .head_length(head_length),
    .head_complete(head_complete),
    .take(take),
    .svc_complete(svc_complete),
    .cell_done_valid(cell_done_valid),
    .cell_done_cell(cell_done_cell),
    .cell_done_ready(cell_done_ready),
    .end_valid(end_valid),
    .end_abort(end_abort),
    .end_cell(end_cell),
    .end_done_cells(end_done_cells),
    .end_ready(end_ready),
    .prog_hw(prog_hw),
    .rd_valid(rd_valid),
    .rd_bank(rd_bank),
    .rd_addr(rd_addr),
    .rd_ready(rd_ready),
    .rd_data(rd_data),
    .lk_valid(lk_valid),
    .lk_cell(lk_cell),
    .lk_ready(lk_ready),
    .lk_data(lk_data),
    .cnt_tx_frames(cnt_tx_frames),
    .cnt_tx_abort(cnt_tx_abort),
    .busy(busy),
    .clk_tx(clk_tx),
    .rst_tx_sync_n(rst_tx_sync_n),
    .core_in_reset_tx(core_in_reset_tx),
    .tx_tdata(tx_tdata),
    .tx_tkeep(tx_tkeep),
    .tx_tvalid(tx_tvalid),
    .tx_tlast(tx_tlast),
    .tx_tuser(tx_tuser),
    .tx_tready(tx_tready)
  );

  // buffer model
  logic [31:0] banks [4][512];
  logic [31:0] links [256];
  logic [31:0] read_word1 = '0;
  logic [31:0] read_word2 = '0;
  logic [1:0] read_bank1 = '0;
  logic [1:0] read_bank2 = '0;
  logic [31:0] link_word1 = '0;
  logic [31:0] link_word2 = '0;
  int grant_chance = 80;
  int wait_limit = 0;
  int read_waits = 0;
  int link_waits = 0;
  int tready_chance = 90;
  bit hold_cell_done = 1'b0;

  // inputs change on the falling edge, so the rising edge sees settled handshakes
  always @(negedge clk) begin
    rd_data = {4{32'hDEAD_BEEF}};
    rd_data[read_bank2] = read_word2;
    lk_data = link_word2;
    rd_ready = ($urandom_range(99) < grant_chance);
    lk_ready = ($urandom_range(99) < grant_chance);
    cell_done_ready = ($urandom_range(99) < 70) && !hold_cell_done;
    end_ready = ($urandom_range(99) < 70);

    // a loaded buffer serves the writer and the other ports in turn, so a refused read waits a bounded time
    if (wait_limit > 0) begin
      rd_ready = rd_ready || (read_waits >= wait_limit);
      lk_ready = lk_ready || (link_waits >= wait_limit);
    end
    read_waits = rd_ready ? 0 : read_waits + 1;
    link_waits = lk_ready ? 0 : link_waits + 1;
  end

  always @(posedge clk) begin
    read_word2 = read_word1;
    read_bank2 = read_bank1;
    link_word2 = link_word1;
    if (rd_valid && rd_ready) begin
      read_word1 = banks[rd_bank][rd_addr];
      read_bank1 = rd_bank;
    end else begin
      read_word1 = 32'hBAD0_BAD0;
      read_bank1 = 2'($urandom);
    end
    link_word1 = (lk_valid && lk_ready) ? links[lk_cell] : 32'hBAD1_BAD1;
  end

  always @(negedge clk_tx) begin
    tx_tready = ($urandom_range(99) < tready_chance);
  end

  // queue manager records
  int cells_done [$];
  int ends_seen = 0;
  int aborts_seen = 0;
  int frames_counted = 0;
  int aborts_counted = 0;
  int last_end_done = 0;
  bit taken_flag = 1'b0;
  int core_cycle = 0;
  int take_cycle = 0;
  int first_push_cycle = -1;

  always @(posedge clk) begin
    if (cell_done_valid && cell_done_ready) begin
      cells_done.push_back(cell_done_cell);
    end
    if (end_valid && end_ready) begin
      ends_seen = ends_seen + 1;
      aborts_seen = aborts_seen + int'(end_abort);
      last_end_done = end_done_cells;
    end
    core_cycle = core_cycle + 1;
    if (take) begin
      taken_flag = 1'b1;
      take_cycle = core_cycle;
      first_push_cycle = -1;
    end
    if (u_dut.push && first_push_cycle < 0) begin
      first_push_cycle = core_cycle;
    end
    frames_counted = frames_counted + int'(cnt_tx_frames);
    aborts_counted = aborts_counted + int'(cnt_tx_abort);
  end

  // transmit monitor
  logic [15:0] received [$];
  logic [1:0] received_keep;
  logic received_user;
  int received_frames = 0;
  int protocol_errors = 0;
  bit in_frame = 1'b0;
  logic [20:0] held = '0;
  bit holding = 1'b0;

  always @(posedge clk_tx) begin
    if (!rst_tx_sync_n) begin
      in_frame = 1'b0;
      holding = 1'b0;
    end else begin
      if (in_frame && !tx_tvalid) begin
        protocol_errors = protocol_errors + 1;
        $display("tvalid dropped inside a frame at %t", $realtime);
      end
      if (holding && {tx_tdata, tx_tkeep, tx_tlast, tx_tuser} != held) begin
        protocol_errors = protocol_errors + 1;
        $display("data changed while stalled at %t", $realtime);
      end
      holding = tx_tvalid && !tx_tready;
      held = {tx_tdata, tx_tkeep, tx_tlast, tx_tuser};
      if (tx_tvalid && tx_tready) begin
        received.push_back(tx_tdata);
        in_frame = !tx_tlast;
        if (tx_tlast) begin
          received_keep = tx_tkeep;
          received_user = tx_tuser;
          received_frames = received_frames + 1;
        end else if (tx_tkeep != 2'b11 || tx_tuser) begin
          protocol_errors = protocol_errors + 1;
        end
      end
    end
  end

  int passed = 0;
  int failed = 0;

  function automatic void check(input string name, input bit ok);
    if (ok) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      $display("FAIL: %s", name);
    end
  endfunction

  // stored frame and its expected transmission
  byte unsigned frame [$];
  int chain [$];
  logic [15:0] expected [$];
  bit frame_err;

  task automatic store_halfword(input int h);
    int cell_index;
    int word_index;
    int bank;
    int address;
    logic [15:0] value;
    cell_index = h / 16;
    word_index = (h % 16) / 2;
    bank = word_index % 4;
    address = chain[cell_index] * 2 + word_index / 4;
    value = {(2*h + 1 < frame.size()) ? frame[2*h+1] : 8'h00, frame[2*h]};
    if (h % 2 == 0) begin
      banks[bank][address][15:0] = value;
    end else begin
      banks[bank][address][31:16] = value;
    end
  endtask

  function automatic logic [31:0] link_entry(input int cell_index);
    int length;
    int cells;
    int bytes;
    length = frame.size();
    cells = (length + 31) / 32;
    if (cell_index == cells - 1) begin
      bytes = length - 32 * (cells - 1);
      return {frame_err, 1'b1, 6'(bytes), 16'h0000, 8'h00};
    end
    return {1'b0, 1'b0, 6'd32, 16'h0000, 8'(chain[cell_index+1])};
  endfunction

  task automatic make_frame(input int length, input bit err);
    bit used [256];
    int cells;
    frame.delete();
    chain.delete();
    for (int k = 0; k < length; k++) begin
      frame.push_back(8'($urandom));
    end
    frame_err = err;
    cells = (length + 31) / 32;
    for (int c = 0; c < cells; c++) begin
      int pick;
      do begin
        pick = $urandom_range(0, 255);
      end while (used[pick]);
      used[pick] = 1'b1;
      chain.push_back(pick);
    end
  endtask

  task automatic predict(input logic [1:0] kind, input logic [15:0] seq);
    int halfwords;
    logic [11:0] lsdu;
    expected.delete();
    halfwords = (frame.size() + 1) / 2;
    lsdu = 12'(frame.size() + 6 - 14);
    for (int h = 0; h < halfwords; h++) begin
      logic [15:0] value;
      value = {(2*h + 1 < frame.size()) ? frame[2*h+1] : 8'h00, frame[2*h]};
      if (!(kind == 2'd1 && h >= 6 && h <= 8)) begin
        expected.push_back(value);
      end
      if (kind == 2'd2 && h == 5) begin
        expected.push_back(16'h2F89);
        expected.push_back({lsdu[7:0], 4'h0, lsdu[11:8]});
        expected.push_back({seq[7:0], seq[15:8]});
      end
    end
  endtask

  task automatic offer(input logic [1:0] kind, input logic [15:0] seq, input bit complete);
    @(negedge clk);
    head_valid = 1'b1;
    head_first_cell = 8'(chain[0]);
    head_kind = kind;
    head_seq = seq;
    head_length = 11'(frame.size());
    head_complete = complete;
    taken_flag = 1'b0;
    while (!taken_flag) begin
      @(negedge clk);
    end
    head_valid = 1'b0;
  endtask

  // the writer fills the frame while it is read, at about the receive rate
  task automatic write_frame(input int first, input int stop_at, input int stall_cycles);
    int halfwords;
    halfwords = (frame.size() + 1) / 2;
    for (int h = first; h < halfwords; h++) begin
      @(negedge clk);
      if (h == stop_at) begin
        repeat (stall_cycles) @(negedge clk);
      end
      if ($urandom_range(99) < 20) begin
        @(negedge clk);
      end
      if (h > 0 && h % 16 == 0) begin
        links[chain[h/16 - 1]] = link_entry(h/16 - 1);
      end
      store_halfword(h);
      prog_hw[LANE] = 10'(h > first ? h : first);
    end
    links[chain[(halfwords - 1) / 16]] = link_entry((halfwords - 1) / 16);
    @(negedge clk);
    prog_hw[LANE] = 10'(halfwords);
    svc_complete = 1'b1;
  endtask

  task automatic store_whole();
    int halfwords;
    halfwords = (frame.size() + 1) / 2;
    for (int h = 0; h < halfwords; h++) begin
      store_halfword(h);
    end
    for (int c = 0; c < chain.size(); c++) begin
      links[chain[c]] = link_entry(c);
    end
  endtask

  // cut-through copy whose frame completes while it is read
  // The copy trails the writer by most of the frame, so it still has over 40 cells to read when the frame completes.
  // A read limit that waits for each cell's link entry then takes longer than the 20 core cycles that a cell lasts
  // on the port, and the fifo runs dry.
  task automatic run_completing(input string name, input int length, input int written, input bit at_take);
    int halfwords;
    int frames_before;
    int aborts_before;
    int ends_before;
    int reports_before;
    int wire_before;
    int sent_at_complete;
    make_frame(length, 1'b0);
    predict(2'd0, 16'h0000);
    received.delete();
    cells_done.delete();
    halfwords = (frame.size() + 1) / 2;
    frames_before = frames_counted;
    aborts_before = aborts_counted;
    ends_before = ends_seen;
    reports_before = aborts_seen;
    wire_before = received_frames;
    svc_complete = 1'b0;

    // the writer's last leave comes in the cycle of the take
    if (at_take) begin
      store_whole();
      prog_hw[LANE] = 10'(halfwords - 1);
      offer(2'd0, 16'h0000, 1'b0);
      prog_hw[LANE] = 10'(halfwords);
      svc_complete = 1'b1;
    end else begin
      for (int h = 0; h < written; h++) begin
        store_halfword(h);
      end
      for (int c = 0; 16 * (c + 1) < written; c++) begin
        links[chain[c]] = link_entry(c);
      end
      prog_hw[LANE] = 10'(written);
      fork
        offer(2'd0, 16'h0000, 1'b0);
        write_frame(written, -1, 0);
      join
    end
    sent_at_complete = received.size();

    // the lane starts its next frame
    @(negedge clk);
    prog_hw[LANE] = 10'd0;

    wait_copy();
    check({name, ": frame completed with the copy under way"},
          (at_take || sent_at_complete > 0) && sent_at_complete + 64 < expected.size());
    check({name, ": halfwords"}, received == expected);
    check({name, ": end of frame without tuser"}, received_frames == wire_before + 1 && !received_user);
    check({name, ": sent whole, no abort"}, ends_seen == ends_before + 1 && aborts_seen == reports_before
          && frames_counted == frames_before + 1 && aborts_counted == aborts_before);
    $display("%s: %0d of %0d halfwords sent when the frame completed, %0d received, tuser %0d, TX_ABORT +%0d",
             name, sent_at_complete, expected.size(), received.size(), received_user, aborts_counted - aborts_before);
  endtask

  task automatic wait_copy();
    int cycles;
    cycles = 0;
    while ((busy || head_valid || u_dut.state != 0 || u_dut.sending || u_dut.skipping || tx_tvalid || !u_dut.tx_empty)
           && cycles < 40000) begin
      @(negedge clk_tx);
      cycles = cycles + 1;
    end
    repeat (10) @(negedge clk_tx);
  endtask

  task automatic run_whole(input string name, input int length, input logic [1:0] kind, input bit err);
    int frames_before;
    int ends_before;
    logic [15:0] seq;
    seq = 16'($urandom);
    make_frame(length, err);
    store_whole();
    predict(kind, seq);
    received.delete();
    cells_done.delete();
    frames_before = frames_counted;
    ends_before = ends_seen;
    svc_complete = 1'b1;
    offer(kind, seq, 1'b1);
    wait_copy();
    check({name, ": halfwords"}, received == expected);
    check({name, ": end of frame"}, received_user == err && received_keep == ((length % 2 == 1) ? 2'b01 : 2'b11));
    check({name, ": cells released in order"}, cells_done.size() == chain.size() && cells_done == chain);
    check({name, ": copy ended"}, ends_seen == ends_before + 1 && frames_counted == frames_before + 1);
    if (received != expected) begin
      $display("%s: received %0d halfwords, expected %0d", name, received.size(), expected.size());
    end
  endtask

  // transmit reset as in the mid-frame case
  task automatic transmit_reset();
    @(negedge clk);
    rst_tx_sync_n = 1'b0;
    tx_in_reset = 1'b1;
    repeat (6) @(negedge clk);
    rst_tx_sync_n = 1'b1;
    repeat (3) @(negedge clk);
    tx_in_reset = 1'b0;
  endtask

  task automatic send_stored(input int length);
    make_frame(length, 1'b0);
    store_whole();
    svc_complete = 1'b1;
    offer(2'd0, 16'h0000, 1'b1);
  endtask

  task automatic wait_core(input int ends_before);
    int cycles;
    cycles = 0;
    while ((ends_seen == ends_before || u_dut.state != 0) && cycles < 2000) begin
      @(negedge clk);
      cycles = cycles + 1;
    end
  endtask

  task automatic wait_last_pushed();
    int cycles;
    cycles = 0;
    while (!(u_dut.state == 1 && u_dut.final_pushed) && cycles < 2000) begin
      @(negedge clk);
      cycles = cycles + 1;
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic wait_reported(input int frames_before);
    int cycles;
    cycles = 0;
    while (frames_counted == frames_before && cycles < 4000) begin
      @(negedge clk);
      cycles = cycles + 1;
    end
    repeat (4) @(negedge clk);
  endtask

  function automatic void check_counts(input string name, input bit reached, input int frames_before,
                                       input int aborts_before, input int frames_expected, input int aborts_expected);
    int frames_added;
    int aborts_added;
    frames_added = frames_counted - frames_before;
    aborts_added = aborts_counted - aborts_before;
    if (!reached) begin
      $display("%s: copies did not reach the state under test", name);
    end
    $display("%s: TX_FRAMES +%0d, TX_ABORT +%0d", name, frames_added, aborts_added);
    check(name, reached && frames_added == frames_expected && aborts_added == aborts_expected);
  endfunction

  // watchdog
  initial begin
    #20ms;
    $display("simulation stopped by the watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    rst_tx_sync_n = 1'b1;
    repeat (4) @(negedge clk);

    // the head is taken at edge 6 and the first halfword written into the fifo at edge 10
    grant_chance = 100;
    run_whole("forward 60 bytes", 60, 2'd0, 1'b0);
    check("four cycles from take to the first halfword", first_push_cycle - take_cycle == 4);
    $display("take to first halfword: %0d cycles", first_push_cycle - take_cycle);
    grant_chance = 80;
    run_whole("forward 61 bytes", 61, 2'd0, 1'b0);
    run_whole("forward 64 bytes", 64, 2'd0, 1'b0);
    run_whole("forward 1536 bytes", 1536, 2'd0, 1'b0);
    run_whole("forward 97 bytes, bad", 97, 2'd0, 1'b1);
    run_whole("strip 60 bytes", 60, 2'd1, 1'b0);
    run_whole("strip 123 bytes", 123, 2'd1, 1'b0);
    run_whole("insert 60 bytes", 60, 2'd2, 1'b0);
    run_whole("insert 1001 bytes", 1001, 2'd2, 1'b0);

    // stalled transmit side
    tready_chance = 30;
    run_whole("forward 300 bytes, slow tready", 300, 2'd0, 1'b0);
    tready_chance = 90;

    // cut-through while the writer fills the frame
    for (int k = 0; k < 4; k++) begin
      int length;
      int ends_before;
      length = 60 + 97 * k;
      make_frame(length, k == 3);
      predict(2'd0, 16'h0000);
      received.delete();
      cells_done.delete();
      svc_complete = 1'b0;
      prog_hw[LANE] = 10'd9;
      for (int h = 0; h < 9; h++) begin
        store_halfword(h);
      end
      ends_before = ends_seen;
      if (k == 0) begin
        grant_chance = 100;
      end
      fork
        offer(2'd0, 16'h0000, 1'b0);
        write_frame(9, 9, 0);
      join
      wait_copy();
      if (k == 0) begin
        check("cut-through: four cycles from take to the first halfword", first_push_cycle - take_cycle == 4);
        grant_chance = 80;
      end
      check($sformatf("cut-through %0d bytes: halfwords", length), received == expected);
      check($sformatf("cut-through %0d bytes: end of frame", length), received_user == (k == 3) && ends_seen == ends_before + 1);
      check($sformatf("cut-through %0d bytes: cells released", length), cells_done == chain);
      if (received != expected) begin
        $display("cut-through: received %0d halfwords, expected %0d", received.size(), expected.size());
      end
    end

    // underrun: the writer stalls mid-frame, the frame ends with tuser and the copy is aborted
    begin
      int aborts_before;
      bit prefix_ok;
      make_frame(400, 1'b0);
      predict(2'd0, 16'h0000);
      received.delete();
      cells_done.delete();
      svc_complete = 1'b0;
      prog_hw[LANE] = 10'd9;
      for (int h = 0; h < 9; h++) begin
        store_halfword(h);
      end
      aborts_before = aborts_seen;
      fork
        offer(2'd0, 16'h0000, 1'b0);
        write_frame(9, 70, 200);
      join
      wait_copy();
      prefix_ok = received.size() >= 2 && received.size() < expected.size() && received_user && received[received.size()-1] == 16'h0000;
      for (int k = 0; k + 1 < received.size() && k < expected.size(); k++) begin
        prefix_ok = prefix_ok && (received[k] == expected[k]);
      end
      check("underrun ends the frame with tuser", prefix_ok);
      check("underrun aborts the copy", aborts_seen == aborts_before + 1 && aborts_counted == 1);
      check("aborted copy reports its released cells", last_end_done == cells_done.size() && last_end_done < chain.size());
    end

    run_whole("forward 75 bytes after an underrun", 75, 2'd0, 1'b0);

    // transmit reset in mid-frame
    begin
      int ends_before;
      make_frame(800, 1'b0);
      store_whole();
      predict(2'd0, 16'h0000);
      received.delete();
      ends_before = aborts_seen;
      svc_complete = 1'b1;
      tready_chance = 50;
      offer(2'd0, 16'h0000, 1'b1);
      repeat (150) @(negedge clk_tx);
      rst_tx_sync_n = 1'b0;
      tx_in_reset = 1'b1;
      repeat (6) @(negedge clk);
      rst_tx_sync_n = 1'b1;
      repeat (3) @(negedge clk);
      tx_in_reset = 1'b0;
      tready_chance = 90;
      wait_copy();
      check("transmit reset aborts the copy", aborts_seen == ends_before + 1 && !tx_tvalid);
    end
    run_whole("insert 200 bytes after a transmit reset", 200, 2'd2, 1'b0);

    // transmit reset while the copy in service is held by cell_done_ready
    // a held copy needs two cells, because only the release of its first cell can hold it in ACTIVE once its last
    // word is pushed
    begin
      int frames_before;
      int aborts_before;
      int ends_before;
      int wire_before;
      bit reached;

      // last word in the fifo, not yet on the wire
      wait_copy();
      tready_chance = 0;
      hold_cell_done = 1'b1;
      repeat (2) @(negedge clk_tx);
      frames_before = frames_counted;
      aborts_before = aborts_counted;
      wire_before = received_frames;
      send_stored(60);
      wait_last_pushed();
      reached = u_dut.state == 1 && u_dut.final_pushed && cell_done_valid && received_frames == wire_before;
      transmit_reset();
      hold_cell_done = 1'b0;
      tready_chance = 90;
      wait_copy();
      check_counts("reset with the last word in the fifo counts one abort", reached, frames_before, aborts_before, 0, 1);

      // last word already reported sent
      hold_cell_done = 1'b1;
      frames_before = frames_counted;
      aborts_before = aborts_counted;
      wire_before = received_frames;
      send_stored(60);
      wait_reported(frames_before);
      reached = u_dut.state == 1 && cell_done_valid && received_frames == wire_before + 1 && !received_user;
      transmit_reset();
      hold_cell_done = 1'b0;
      wait_copy();
      check_counts("reset after the copy was reported sent counts it only as sent", reached, frames_before, aborts_before, 1, 0);

      // an earlier copy and the held copy both unsent
      tready_chance = 0;
      repeat (2) @(negedge clk_tx);
      frames_before = frames_counted;
      aborts_before = aborts_counted;
      wire_before = received_frames;
      ends_before = ends_seen;
      send_stored(20);
      wait_core(ends_before);
      hold_cell_done = 1'b1;
      send_stored(40);
      wait_last_pushed();
      reached = u_dut.state == 1 && u_dut.final_pushed && cell_done_valid && ends_seen == ends_before + 1
                && received_frames == wire_before;
      transmit_reset();
      hold_cell_done = 1'b0;
      tready_chance = 90;
      wait_copy();
      check_counts("reset with an earlier copy and the copy in service unsent counts two aborts", reached,
                   frames_before, aborts_before, 0, 2);

      // two finished copies unsent, none in service
      tready_chance = 0;
      repeat (2) @(negedge clk_tx);
      frames_before = frames_counted;
      aborts_before = aborts_counted;
      wire_before = received_frames;
      ends_before = ends_seen;
      send_stored(18);
      wait_core(ends_before);
      send_stored(18);
      wait_core(ends_before + 1);
      repeat (4) @(negedge clk);
      reached = u_dut.state == 0 && ends_seen == ends_before + 2 && received_frames == wire_before;
      transmit_reset();
      tready_chance = 90;
      wait_copy();
      check_counts("reset with two finished copies unsent counts two aborts", reached, frames_before, aborts_before, 0, 2);
    end

    // frame completes under a cut-through copy, loaded buffer, tready high
    tready_chance = 100;
    grant_chance = 45;
    wait_limit = 3;
    run_completing("cut-through copy, frame completes while read", 1536, 720, 1'b0);
    run_completing("cut-through copy, frame completes after the take", 1536, 0, 1'b1);
    grant_chance = 80;
    wait_limit = 0;
    tready_chance = 90;

    check("transmit protocol", protocol_errors == 0);
    $display("%0d frames seen on the transmit port", received_frames);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
