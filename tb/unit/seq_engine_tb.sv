`timescale 1ns/1ps

module seq_engine_tb;

  localparam int OP_CHECK = 1;
  localparam int OP_COMMIT = 2;
  localparam int OP_CHECK_COMMIT = 3;
  localparam int OP_COMMIT_I = 4;
  localparam int OP_SWEEP = 5;
  localparam int LATENCY = 4;

  localparam int WINDOW = 18;

  typedef struct {
    bit        valid;
    bit [38:0] tag;
    bit        alternative;
    bit [15:0] newest;
    bit [2:0]  age;
    bit [17:0] seen_a;
    bit [17:0] seen_b;
  } model_entry_t;

  typedef struct {
    int        lane;
    int        op;
    bit        ring_fwd;
    bit        icopy_pending;
    bit        deliver_i;
    bit        to_rings;
    bit [15:0] seq;
    bit        collision;
    bit        discard;
    bit        count_collision;
    longint    issued;
  } result_t;

  logic        clk_free = 1'b0;
  logic        clk;
  logic        rst_n = 1'b1;

  logic        req_valid [3];
  logic        req_ready [3];
  logic [2:0]  req_op [3];
  logic [8:0]  req_index [3];
  logic [47:0] req_sa [3];
  logic [15:0] req_seq [3];
  logic        req_good [3];
  logic [1:0]  req_lane [3];

  logic        res_valid;
  logic [1:0]  res_lane;
  logic [2:0]  res_op;
  logic        res_ring_fwd;
  logic        res_icopy_pending;
  logic        res_deliver_i;
  logic        res_to_rings;
  logic [15:0] res_seq;
  logic        res_collision;
  logic        res_discard;

  logic [15:0] sweep_interval = 16'd3;
  logic [2:0]  max_age = 3'd2;
  logic        clear_done;
  logic        busy;
  logic        wake_sweep;
  logic        cnt_collision;

  ddq_seq_engine dut (
    .clk(clk),
    .clk_free(clk_free),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_op(req_op),
    .req_index(req_index),
    .req_sa(req_sa),
    .req_seq(req_seq),
    .req_good(req_good),
    .req_lane(req_lane),
    .res_valid(res_valid),
    .res_lane(res_lane),
    .res_op(res_op),
    .res_ring_fwd(res_ring_fwd),
    .res_icopy_pending(res_icopy_pending),
    .res_deliver_i(res_deliver_i),
    .res_to_rings(res_to_rings),
    .res_seq(res_seq),
    .res_collision(res_collision),
    .res_discard(res_discard),
    .sweep_interval(sweep_interval),
    .max_age(max_age),
    .clear_done(clear_done),
    .busy(busy),
    .wake_sweep(wake_sweep),
    .cnt_collision(cnt_collision)
  );

  always #6.4 clk_free = !clk_free;

  // region clock gate as built by the clock control
  logic burst = 1'b0;
  logic traffic;
  logic gate_enable_q;
  logic gate_latch;
  logic [2:0] gate_idle_q;

  assign traffic = burst || req_valid[0] || req_valid[1] || req_valid[2];

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable_q <= 1'b1;
      gate_idle_q <= '0;
    end else if (busy || wake_sweep || !clear_done || traffic) begin
      gate_enable_q <= 1'b1;
      gate_idle_q <= '0;
    end else if (gate_enable_q) begin
      gate_idle_q <= gate_idle_q + 3'd1;
      if (gate_idle_q == 3'd7) begin
        gate_enable_q <= 1'b0;
      end
    end
  end

  always @(clk_free or gate_enable_q) begin
    if (!clk_free) begin
      gate_latch = gate_enable_q;
    end
  end

  assign clk = clk_free && gate_latch;

  // reference table
  model_entry_t table_model [512];
  result_t expected [$];
  int passed = 0;
  int failed = 0;
  longint edges = 0;
  longint last_issue [512];
  bit last_writes [512];
  int spacing_any [6];
  int spacing_write [6];
  int seen_collision = 0;
  int seen_shift = 0;
  int seen_clear_shift = 0;
  int seen_older = 0;
  int seen_in_window = 0;
  int seen_expire = 0;
  int seen_create = 0;
  int seen_pair = 0;
  int seen_alternative = 0;
  int seen_alternative_insert = 0;
  int seen_blocked_commit = 0;
  int spacing_alternative [6];
  int sweep_at_alternative = 0;
  longint last_written [512];
  bit last_written_sweep [512];
  bit check_collided [2];
  int woken_sweeps = 0;
  bit slept = 0;
  int gate_closed = 0;

  function automatic void report(string text);
    failed++;
    if (failed <= 20) begin
      $display("error at %0t: %s", $time, text);
    end
  endfunction

  task automatic model_reset();
    foreach (table_model[i]) begin
      table_model[i] = '{default: 0};
      last_issue[i] = -100;
      last_writes[i] = 0;
      last_written[i] = -100;
      last_written_sweep[i] = 0;
    end
    check_collided[0] = 0;
    check_collided[1] = 0;
    expected.delete();
  endtask

  function automatic void note_spacing(int index, bit writes);
    longint gap;

    gap = edges - last_issue[index];
    if (gap >= 1 && gap <= 5) begin
      spacing_any[gap]++;
      if (last_writes[index]) begin
        spacing_write[gap]++;
      end
    end
    last_issue[index] = edges;
    last_writes[index] = writes;
  endfunction

  function automatic void model_sweep(int index);
    note_spacing(index, 1);
    last_written[index] = edges;
    last_written_sweep[index] = 1;
    if (table_model[index].valid) begin
      if (max_age != 0 && table_model[index].age >= max_age) begin
        table_model[index].valid = 0;
        seen_expire++;
      end else if (table_model[index].age != 7) begin
        table_model[index].age++;
      end
    end
  endfunction

  function automatic int alternative_of(int index, bit [47:0] sa);
    bit [7:0] fold;

    fold = sa[16:9] ^ sa[24:17] ^ sa[32:25] ^ sa[40:33] ^ {1'b0, sa[47:41]};
    return index ^ int'({1'b1, fold});
  endfunction

  function automatic void model_request(int lane, int op, int index, bit [47:0] sa, bit [15:0] seq, bit good);
    model_entry_t entry;
    model_entry_t primary;
    model_entry_t second;
    result_t result;
    int alternative;
    int slot;
    bit match;
    bit collision;
    bit blocked;
    int distance;
    bit on_a;
    bit on_b;
    bit same;
    bit other;
    bit mark_a;
    bit mark_b;
    bit marks;

    alternative = alternative_of(index, sa);
    primary = table_model[index];
    second = table_model[alternative];
    note_spacing(index, op != OP_CHECK);
    if (edges - last_written[alternative] <= 5) begin
      spacing_alternative[edges - last_written[alternative]]++;
      if (last_written_sweep[alternative] && edges - last_written[alternative] <= 2) begin
        sweep_at_alternative++;
      end
    end

    // the match, else a free primary, else a free alternative
    collision = 0;
    match = 1;
    if (primary.valid && primary.tag == sa[47:9] && !primary.alternative) begin
      slot = index;
    end else if (second.valid && second.tag == sa[47:9] && second.alternative) begin
      slot = alternative;
    end else begin
      match = 0;
      slot = primary.valid ? alternative : index;
      collision = primary.valid && second.valid;
    end
    if (slot == alternative) begin
      seen_alternative++;
    end
    entry = table_model[slot];
    blocked = op == OP_COMMIT && check_collided[lane];
    if (op == OP_CHECK) begin
      check_collided[lane] = collision;
    end
    distance = $signed(16'(entry.newest - seq));
    on_a = 0;
    on_b = 0;

    if (match) begin
      if (distance >= WINDOW) begin
        on_a = 1;
        on_b = 1;
      end else if (distance >= 0) begin
        on_a = entry.seen_a[distance];
        on_b = entry.seen_b[distance];
      end
    end
    same = lane == 1 ? on_b : on_a;
    other = lane == 1 ? on_a : on_b;

    result.lane = lane;
    result.op = op;
    result.seq = seq;
    result.collision = collision;
    result.issued = edges;
    case (op)
      OP_CHECK: begin
        result.ring_fwd = !collision && !same;
        result.icopy_pending = !collision && !same && !other;
        result.discard = same;
        result.count_collision = collision;
      end
      OP_COMMIT: begin
        result.deliver_i = good && !blocked && !collision && !same && !other;
        result.count_collision = collision && good && !blocked;
      end
      OP_CHECK_COMMIT: begin
        result.ring_fwd = good && !collision && !same;
        result.deliver_i = good && !collision && !same && !other;
        result.discard = same;
        result.count_collision = collision && good;
      end
      default: begin
        result.to_rings = good && !collision;
        result.count_collision = collision && good;
      end
    endcase
    expected.push_back(result);

    if (collision) begin
      seen_collision++;
    end
    if (blocked && good && !collision) begin
      seen_blocked_commit++;
    end

    marks = op != OP_CHECK && good && !collision && !blocked;
    mark_a = marks && lane != 1;
    mark_b = marks && lane != 0;
    if (op != OP_CHECK) begin
      last_written[slot] = edges;
      last_written_sweep[slot] = 0;
    end
    if (!marks) begin
      return;
    end

    if (!entry.valid) begin
      seen_create++;
      if (slot == alternative) begin
        seen_alternative_insert++;
      end
      entry = '{default: 0};
      entry.valid = 1;
      entry.tag = sa[47:9];
      entry.alternative = slot == alternative;
      entry.newest = seq;
      entry.seen_a[0] = mark_a;
      entry.seen_b[0] = mark_b;
    end else if (distance < 0) begin
      seen_shift++;
      if (-distance >= WINDOW) begin
        seen_clear_shift++;
        entry.seen_a = 0;
        entry.seen_b = 0;
      end else begin
        entry.seen_a = entry.seen_a << (-distance);
        entry.seen_b = entry.seen_b << (-distance);
      end
      entry.newest = seq;
      entry.age = 0;
      if (mark_a) begin
        entry.seen_a[0] = 1;
      end
      if (mark_b) begin
        entry.seen_b[0] = 1;
      end
    end else if (distance < WINDOW) begin
      seen_in_window++;
      if ((mark_a && !entry.seen_a[distance]) || (mark_b && !entry.seen_b[distance])) begin
        entry.age = 0;
      end
      if (mark_a) begin
        entry.seen_a[distance] = 1;
      end
      if (mark_b) begin
        entry.seen_b[distance] = 1;
      end
    end else begin
      seen_older++;
    end
    table_model[slot] = entry;
  endfunction

  // stimulus pools
  // Few indices and few sources, so entries are shared, collide, shift and age within a short run.
  bit [47:0] sources [5];
  bit [15:0] current [5];
  int        index_pool [4] = '{5, 6, 300, 511};
  bit        pairing;
  bit [47:0] pair_sa;
  bit [15:0] pair_seq;
  int        pair_index;
  int        last_take_lane = -1;
  int        last_take_index = -1;
  longint    last_take_edge = -10;

  function automatic bit [15:0] pick_seq(int source);
    int choice;

    choice = $urandom_range(0, 99);
    if (choice < 55) begin
      current[source] = current[source] + 16'($urandom_range(0, 2));
      return current[source] - 16'($urandom_range(0, 6));
    end else if (choice < 75) begin
      return current[source] - 16'($urandom_range(7, 24));
    end else if (choice < 92) begin
      current[source] = current[source] + 16'($urandom_range(1, 12));
      return current[source];
    end else if (choice < 98) begin
      current[source] = current[source] + 16'($urandom_range(16, 40));
      return current[source];
    end
    return current[source] + 16'($urandom_range(20000, 40000));
  endfunction

  task automatic new_request(int lane);
    int source;
    int choice;

    source = $urandom_range(0, 4);
    choice = $urandom_range(0, 99);
    req_lane[lane] <= 2'(lane);
    req_good[lane] <= $urandom_range(0, 9) != 0;
    if ($urandom_range(0, 3) != 0) begin
      req_index[lane] <= 9'(index_pool[source % 4]);
    end else begin
      req_index[lane] <= 9'(index_pool[$urandom_range(0, 3)]);
    end
    req_sa[lane] <= sources[source];
    req_seq[lane] <= pick_seq(source);
    if (lane == 2) begin
      req_op[lane] <= 3'(OP_COMMIT_I);
    end else if (choice < 40) begin
      req_op[lane] <= 3'(OP_CHECK);
    end else if (choice < 75) begin
      req_op[lane] <= 3'(OP_COMMIT);
    end else begin
      req_op[lane] <= 3'(OP_CHECK_COMMIT);
    end
  endtask

  // lanes and checks, on the engine clock
  int load = 40;

  always @(posedge clk) begin
    edges++;

    if (!rst_n) begin
      expected.delete();
    end

    if (busy === 1'b0 && expected.size() > 0) begin
      report($sformatf("busy low with %0d results outstanding", expected.size()));
    end

    if (!clear_done) begin
      for (int lane = 0; lane < 3; lane++) begin
        if (req_ready[lane]) begin
          report($sformatf("lane %0d ready during the table clear", lane));
        end
      end
    end

    if (res_valid) begin
      if (expected.size() == 0) begin
        report("result with none expected");
      end else begin
        result_t want;
        bit ok;

        want = expected.pop_front();
        ok = res_lane == 2'(want.lane) && res_op == 3'(want.op) && res_seq == want.seq &&
                 res_ring_fwd == want.ring_fwd && res_icopy_pending == want.icopy_pending &&
                 res_deliver_i == want.deliver_i && res_to_rings == want.to_rings &&
                 res_collision == want.collision && res_discard == want.discard &&
                 cnt_collision == want.count_collision && edges - want.issued == LATENCY;
        if (ok) begin
          passed++;
        end else begin
          report($sformatf("lane %0d op %0d seq %h got fwd %b pend %b deliver %b rings %b coll %b disc %b cnt %b latency %0d, want fwd %b pend %b deliver %b rings %b coll %b disc %b cnt %b",
                           want.lane, want.op, want.seq, res_ring_fwd, res_icopy_pending, res_deliver_i,
                           res_to_rings, res_collision, res_discard, cnt_collision, edges - want.issued,
                           want.ring_fwd, want.icopy_pending, want.deliver_i, want.to_rings, want.collision,
                           want.discard, want.count_collision));
        end
      end
    end else if (cnt_collision) begin
      report("collision count without a result");
    end

    // requests taken in this cycle, in issue order
    for (int lane = 0; lane < 3; lane++) begin
      if (req_valid[lane] && req_ready[lane]) begin
        model_request(lane, int'(req_op[lane]), int'(req_index[lane]), req_sa[lane], req_seq[lane], req_good[lane]);
        if (lane < 2 && last_take_lane == 1 - lane && last_take_index == int'(req_index[lane]) &&
            last_take_edge == edges - 1) begin
          seen_pair++;
        end
        last_take_lane = lane;
        last_take_index = int'(req_index[lane]);
        last_take_edge = edges;
      end
    end
    if (dut.sweep_take) begin
      model_sweep(int'(dut.sweep_index));
      if (slept) begin
        woken_sweeps++;
      end
    end
    if (dut.sweep_take || dut.lane_take) begin
      slept = 0;
    end

    // next requests
    // Now and then both rings offer the same frame in one cycle, so it is taken back to back.
    pairing = burst && rst_n && !req_valid[0] && !req_valid[1] && $urandom_range(0, 99) < 8;
    if (pairing) begin
      int source;
      source = $urandom_range(0, 4);
      pair_sa = sources[source];
      pair_seq = pick_seq(source);
      pair_index = index_pool[source % 4];
    end
    for (int lane = 0; lane < 3; lane++) begin
      if (pairing && lane < 2) begin
        req_valid[lane] <= 1'b1;
        req_lane[lane] <= 2'(lane);
        req_good[lane] <= 1'b1;
        req_index[lane] <= 9'(pair_index);
        req_sa[lane] <= pair_sa;
        req_seq[lane] <= pair_seq;
        req_op[lane] <= $urandom_range(0, 1) != 0 ? 3'(OP_COMMIT) : 3'(OP_CHECK_COMMIT);
      end else if (req_valid[lane] && !req_ready[lane]) begin
        continue;
      end else if (burst && rst_n && $urandom_range(0, 99) < load) begin
        req_valid[lane] <= 1'b1;
        new_request(lane);
      end else begin
        req_valid[lane] <= 1'b0;
      end
    end
  end

  always @(posedge clk_free) begin
    if (!gate_latch) begin
      gate_closed++;
      slept = 1;
    end
  end

  // a stuck engine ends the run
  initial begin
    #5ms;
    report("run did not finish");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // the sweep is stopped first, so that settings change with no op in flight
  task automatic wait_idle();
    int quiet = 0;

    sweep_interval = 16'd0;
    while (quiet < 12) begin
      @(posedge clk_free);
      quiet = (busy || wake_sweep || traffic) ? 0 : quiet + 1;
    end
  endtask

  task automatic run_traffic(int cycles);
    int done = 0;

    while (done < cycles) begin
      int length = $urandom_range(5, 80);
      burst = 1'b1;
      repeat (length) @(posedge clk_free);
      burst = 1'b0;
      done += length;
      repeat ($urandom_range(0, 60)) @(posedge clk_free);
    end
  endtask

  task automatic check_clear(int cycles_seen);
    if (cycles_seen != 512) begin
      report($sformatf("table clear took %0d cycles", cycles_seen));
    end else begin
      passed++;
    end
  endtask

  task automatic reset_and_clear(int length);
    int cycles = 0;

    rst_n = 1'b0;
    for (int lane = 0; lane < 3; lane++) begin
      req_valid[lane] = 1'b0;
    end
    model_reset();
    repeat (length) @(posedge clk_free);
    @(negedge clk_free);
    rst_n = 1'b1;
    do begin
      @(negedge clk_free);
      cycles++;
    end while (!clear_done);
    check_clear(cycles);
  endtask

  initial begin
    int seed = 1;
    int stop_at;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int lane = 0; lane < 3; lane++) begin
      req_valid[lane] = 1'b0;
      req_op[lane] = '0;
      req_index[lane] = '0;
      req_sa[lane] = '0;
      req_seq[lane] = '0;
      req_good[lane] = 1'b0;
      req_lane[lane] = '0;
    end
    for (int source = 0; source < 5; source++) begin
      sources[source] = {$urandom, $urandom} & 48'hffff_ffff_ffff;
      current[source] = 16'hfff0 + 16'(source * 3);
    end

    // Source 4 shares index 5 with source 0 and has its alternative at 300, the primary of source 2, and the
    // alternative of source 3 is 6, the primary of source 1. Lookups then meet writes at either candidate.
    sources[4][16:9] = 8'h29 ^ sources[4][24:17] ^ sources[4][32:25] ^ sources[4][40:33] ^ {1'b0, sources[4][47:41]};
    sources[3][16:9] = 8'hf9 ^ sources[3][24:17] ^ sources[3][32:25] ^ sources[3][40:33] ^ {1'b0, sources[3][47:41]};

    // the reset falls after time zero, so that every flop sees the edge
    #1;
    reset_and_clear(3);

    // busy traffic, sweeps on most cycles
    load = 60;
    run_traffic(6000);

    // light traffic, the gate closes between bursts and between sweeps
    load = 20;
    sweep_interval = 16'd40;
    run_traffic(6000);

    // reset in mid-traffic, then a request in the first cycle after the clear
    burst = 1'b1;
    load = 60;
    repeat (37) @(posedge clk_free);
    @(negedge clk_free);
    reset_and_clear(5);
    run_traffic(4000);

    // no ageing, then ageing at every visit
    wait_idle();
    max_age = 3'd0;
    sweep_interval = 16'd1;
    load = 30;
    run_traffic(5000);
    wait_idle();
    max_age = 3'd1;
    sweep_interval = 16'd1;
    run_traffic(5000);

    // entries left to age out between bursts
    for (int round = 0; round < 4; round++) begin
      wait_idle();
      max_age = 3'd1;
      sweep_interval = 16'd1;
      run_traffic(1500);
      burst = 1'b0;
      repeat (1800) @(posedge clk_free);
    end

    // sweep stopped
    wait_idle();
    max_age = 3'd3;
    load = 50;
    run_traffic(3000);
    burst = 1'b0;
    wait_idle();

    stop_at = 0;
    while (expected.size() > 0 && stop_at < 20) begin
      @(posedge clk_free);
      stop_at++;
    end
    if (expected.size() != 0) begin
      report($sformatf("%0d results never arrived", expected.size()));
    end

    $display("coverage: collision %0d create %0d shift %0d clear-shift %0d in-window %0d older %0d expire %0d pair %0d woken sweeps %0d gate closed %0d",
             seen_collision, seen_create, seen_shift, seen_clear_shift, seen_in_window, seen_older, seen_expire,
             seen_pair, woken_sweeps, gate_closed);
    $display("coverage: alternative %0d alternative insert %0d blocked commit %0d sweep at alternative %0d",
             seen_alternative, seen_alternative_insert, seen_blocked_commit, sweep_at_alternative);
    $display("spacing after a write at the alternative: 1:%0d 2:%0d 4:%0d 5:%0d", spacing_alternative[1],
             spacing_alternative[2], spacing_alternative[4], spacing_alternative[5]);
    $display("spacing after any op: 1:%0d 2:%0d 3:%0d 4:%0d 5:%0d", spacing_any[1], spacing_any[2],
             spacing_any[3], spacing_any[4], spacing_any[5]);
    $display("spacing after a write: 1:%0d 2:%0d 4:%0d 5:%0d", spacing_write[1], spacing_write[2],
             spacing_write[4], spacing_write[5]);

    // every case must have happened for the run to count
    if (seen_collision == 0 || seen_create == 0 || seen_shift == 0 || seen_clear_shift == 0 || seen_in_window == 0 ||
        seen_older == 0 || seen_expire == 0 || seen_pair == 0 || woken_sweeps == 0 || gate_closed == 0 ||
        seen_alternative == 0 || seen_alternative_insert == 0 || seen_blocked_commit == 0 ||
        sweep_at_alternative == 0) begin
      report("a coverage case was not reached");
    end
    for (int gap = 1; gap <= 5; gap++) begin
      if (spacing_any[gap] == 0 || (gap != 3 && spacing_write[gap] == 0)) begin
        report($sformatf("no pair of ops on one index %0d cycles apart", gap));
      end
      if (gap != 3 && spacing_alternative[gap] == 0) begin
        report($sformatf("no write at an alternative index %0d cycles before its lookup", gap));
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
