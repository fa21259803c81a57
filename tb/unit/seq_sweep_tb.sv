`timescale 1ns/1ps

module seq_sweep_tb;

  localparam int OP_CHECK = 1;
  localparam int OP_COMMIT = 2;
  localparam int OP_CHECK_COMMIT = 3;
  localparam int OP_COMMIT_I = 4;
  localparam int MAX_VISITS = 8192;
  localparam int REFERENCE = 16;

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

  logic [15:0] sweep_interval = 16'd1;
  logic [2:0]  max_age = 3'd4;
  logic        clear_done;
  logic        busy;
  logic        frame_busy;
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
    .frame_busy(frame_busy),
    .wake_sweep(wake_sweep),
    .cnt_collision(cnt_collision)
  );

  always #6.4 clk_free = !clk_free;

  // seq region gate as the clock control builds it
  bit         use_gate = 1'b1;
  logic       gate_enable_q;
  logic [2:0] gate_idle_q;
  logic       gate_latch;
  logic       gate_on;
  logic       traffic;

  assign traffic = req_valid[0] || req_valid[1] || req_valid[2];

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

  assign gate_on = gate_latch || !use_gate;
  assign clk = clk_free && gate_on;

  // lane queues and records
  typedef struct {
    int     lane;
    longint start;
    int     op;
  } request_t;

  request_t pending [$];
  longint   issue_time [MAX_VISITS];
  longint   base_time [MAX_VISITS];
  longint   take_time [$];
  longint   lost_time [$];
  longint   cycle = 0;
  int       visits = 0;
  int       gate_closed = 0;
  bit       recording = 1'b0;
  int       random_rate = 0;
  longint   random_from = 0;
  longint   random_until = 0;
  int       next_sa = 1;

  function automatic int front(int lane);
    foreach (pending[i]) begin
      if (pending[i].lane == lane) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void drop_front(int lane);
    int head;

    head = front(lane);
    if (head >= 0) begin
      pending.delete(head);
    end
  endfunction

  longint trace_from = -1;
  longint trace_to = -1;

  always @(posedge clk_free) begin
    if (rst_n && recording && cycle >= trace_from && cycle <= trace_to) begin
      $display("trace cycle %0d count %0d wake %b lane_valid %b%b%b c2_writes %b lane_take %b sweep_take %b index %0d",
               cycle, dut.interval_count, dut.wake_sweep, req_valid[0], req_valid[1], req_valid[2], dut.c2_writes,
               dut.lane_take, dut.sweep_take, dut.sweep_index);
    end
    if (rst_n && recording) begin
      if (gate_on) begin
        for (int lane = 0; lane < 3; lane++) begin
          if (req_valid[lane] && req_ready[lane]) begin
            take_time.push_back(cycle);
            drop_front(lane);
          end
        end
        if (dut.sweep_take && visits < MAX_VISITS) begin
          issue_time[visits] = cycle;
          visits++;
        end
      end else begin
        gate_closed++;
      end
      if (visits > 0 && sweep_interval != 16'd0 && dut.interval_count >= sweep_interval - 16'd1 && dut.wake_sweep) begin
        lost_time.push_back(cycle);
      end
    end
    cycle++;

    // random offers
    if (random_rate > 0 && cycle >= random_from && cycle < random_until && $urandom_range(0, 999) < random_rate) begin
      int lane;
      int choice;
      request_t request;

      lane = $urandom_range(0, 2);
      choice = $urandom_range(0, 99);
      request.lane = lane;
      request.start = cycle;
      if (lane == 2) begin
        request.op = OP_COMMIT_I;
      end else if (choice < 40) begin
        request.op = OP_CHECK;
      end else if (choice < 75) begin
        request.op = OP_COMMIT;
      end else begin
        request.op = OP_CHECK_COMMIT;
      end
      if (front(lane) < 0) begin
        pending.push_back(request);
      end
    end

    // offers for the cycle that starts here
    for (int lane = 0; lane < 3; lane++) begin
      int head;

      head = front(lane);
      if (rst_n && head >= 0 && pending[head].start <= cycle) begin
        req_valid[lane] <= 1'b1;
        req_op[lane] <= 3'(pending[head].op);
        req_lane[lane] <= 2'(lane);
        req_index[lane] <= 9'(lane * 100 + next_sa % 64);
        req_sa[lane] <= 48'(next_sa) * 48'h0001_0003_0007;
        req_seq[lane] <= 16'(next_sa);
        req_good[lane] <= 1'b1;
        next_sa++;
      end else begin
        req_valid[lane] <= 1'b0;
      end
    end
  end

  task automatic restart(int interval);
    @(negedge clk_free);
    rst_n = 1'b0;
    recording = 1'b0;
    random_rate = 0;
    pending.delete();
    for (int lane = 0; lane < 3; lane++) begin
      req_valid[lane] = 1'b0;
    end
    sweep_interval = 16'(interval);
    repeat (3) @(negedge clk_free);
    rst_n = 1'b1;
    cycle = 0;
    visits = 0;
    gate_closed = 0;
    take_time.delete();
    lost_time.delete();
    recording = 1'b1;
  endtask

  task automatic add_request(int lane, longint start, int op);
    request_t request;

    request.lane = lane;
    request.start = start;
    request.op = op;
    pending.push_back(request);
  endtask

  task automatic wait_visits(int count);
    int idle = 0;

    while (visits < count && idle < 200000) begin
      @(negedge clk_free);
      idle++;
    end
    if (visits < count) begin
      $display("error: only %0d of %0d visits", visits, count);
    end
  endtask

  function automatic longint lost_between(longint from, longint finish_at);
    int count = 0;

    foreach (lost_time[i]) begin
      if (lost_time[i] >= from && lost_time[i] < finish_at) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int takes_between(longint from, longint finish_at);
    int count = 0;

    foreach (take_time[i]) begin
      if (take_time[i] >= from && take_time[i] < finish_at) begin
        count++;
      end
    end
    return count;
  endfunction

  // one line per case, with the lag of the visits against the undisturbed run
  task automatic report_case(string kind, string detail, int last_visit);
    longint last_take = 0;
    longint lag [$];
    longint round_one;
    longint round_two;
    longint base_two;
    longint settled = 0;
    longint growth;
    longint lag_max = 0;
    longint lag_low;
    longint lag_high;

    foreach (take_time[i]) begin
      if (take_time[i] > last_take) begin
        last_take = take_time[i];
      end
    end
    for (int k = 0; k < last_visit; k++) begin
      lag.push_back(issue_time[k] - base_time[k]);
      if (issue_time[k] - base_time[k] > lag_max) begin
        lag_max = issue_time[k] - base_time[k];
      end
    end
    // settled once the lag stays within the range of the last 64 visits
    lag_low = lag[last_visit - 1];
    lag_high = lag[last_visit - 1];
    for (int k = last_visit - 64; k < last_visit; k++) begin
      lag_low = lag[k] < lag_low ? lag[k] : lag_low;
      lag_high = lag[k] > lag_high ? lag[k] : lag_high;
    end
    for (int k = 0; k < last_visit; k++) begin
      if ((lag[k] < lag_low || lag[k] > lag_high) && issue_time[k] > last_take) begin
        settled = issue_time[k] - last_take;
      end
    end
    round_one = issue_time[REFERENCE + 512] - base_time[REFERENCE];
    round_two = issue_time[REFERENCE + 1024] - issue_time[REFERENCE + 512];
    base_two = base_time[REFERENCE + 1024] - base_time[REFERENCE + 512];
    growth = lag[last_visit - 1] - lag[last_visit - 1 - 256];
    $display("case %0d %s %s takes %0d extra_round %0d round %0d next_extra %0d lag_end %0d lag_max %0d growth256 %0d slow_for %0d lost %0d gate_closed %0d",
             sweep_interval, kind, detail, take_time.size(), lag[REFERENCE + 512], round_one, round_two - base_two,
             lag[last_visit - 1], lag_max, growth, settled, lost_time.size(), gate_closed);
  endtask

  function automatic int op_code(int index);
    case (index)
      0: return OP_CHECK;
      1: return OP_COMMIT;
      2: return OP_CHECK_COMMIT;
      default: return OP_COMMIT_I;
    endcase
  endfunction

  function automatic int op_lane(int index);
    case (index)
      0: return 0;
      1: return 0;
      2: return 1;
      default: return 2;
    endcase
  endfunction

  string op_name [4] = '{"check", "commit", "check_commit", "commit_i"};

  initial begin
    int interval = 1;
    string section = "all";
    int seeds = 6;
    int last_visit;
    int offsets;
    int separations;
    int lengths [10] = '{2, 3, 4, 5, 6, 8, 12, 16, 32, 64};
    longint reference;
    longint base_round;

    void'($value$plusargs("interval=%d", interval));
    void'($value$plusargs("gate=%d", use_gate));
    void'($value$plusargs("section=%s", section));
    void'($value$plusargs("seeds=%d", seeds));
    for (int lane = 0; lane < 3; lane++) begin
      req_valid[lane] = 1'b0;
      req_op[lane] = '0;
      req_index[lane] = '0;
      req_sa[lane] = '0;
      req_seq[lane] = '0;
      req_good[lane] = 1'b0;
      req_lane[lane] = '0;
    end
    last_visit = REFERENCE + 1024 + 1;
    offsets = 2 * interval + 4;
    separations = (2 * interval + 5 > 24) ? 2 * interval + 5 : 24;

    // undisturbed run
    #1;
    restart(interval);
    wait_visits(MAX_VISITS);
    for (int k = 0; k < MAX_VISITS; k++) begin
      base_time[k] = issue_time[k];
    end
    reference = base_time[REFERENCE];
    base_round = base_time[REFERENCE + 512] - base_time[REFERENCE];
    begin
      int gaps [8];
      for (int g = 0; g < 8; g++) begin
        gaps[g] = 0;
      end
      for (int k = REFERENCE + 1; k < REFERENCE + 513; k++) begin
        longint gap;
        gap = base_time[k] - base_time[k - 1];
        gaps[gap > 7 ? 7 : gap]++;
      end
      $display("base %0d clear_end %0d first_visit %0d round %0d gaps 1:%0d 2:%0d 3:%0d 4:%0d 5:%0d 6:%0d 7+:%0d lost %0d gate_closed %0d",
               interval, cycle, base_time[0], base_round, gaps[1], gaps[2], gaps[3], gaps[4], gaps[5], gaps[6],
               gaps[7], lost_time.size(), gate_closed);
      $display("base %0d first issues %0d %0d %0d %0d %0d %0d %0d %0d", interval, base_time[REFERENCE],
               base_time[REFERENCE + 1], base_time[REFERENCE + 2], base_time[REFERENCE + 3], base_time[REFERENCE + 4],
               base_time[REFERENCE + 5], base_time[REFERENCE + 6], base_time[REFERENCE + 7]);
    end

    // single lookups at every phase
    if (section == "all" || section == "single") for (int op = 0; op < 4; op++) begin
      for (int offset = 0; offset < offsets; offset++) begin
        restart(interval);
        add_request(op_lane(op), reference + offset, op_code(op));
        wait_visits(last_visit);
        report_case("single", $sformatf("%s off %0d", op_name[op], offset), last_visit);
      end
    end

    // pairs on the two ring lanes, the second separation cycles after the first
    if (section == "all" || section == "pair") for (int first = 0; first < 2; first++) begin
      for (int second = 0; second < 2; second++) begin
        for (int offset = 0; offset < offsets; offset++) begin
          for (int separation = 0; separation < separations; separation++) begin
            restart(interval);
            add_request(0, reference + offset, op_code(first));
            add_request(1, reference + offset + separation, op_code(second));
            wait_visits(last_visit);
            report_case("pair", $sformatf("%s_%s off %0d sep %0d", op_name[first], op_name[second], offset,
                                          separation), last_visit);
          end
        end
      end
    end

    // one traced case
    if (section == "trace") begin
      int first;
      int second;
      int separation;

      first = OP_CHECK;
      second = OP_CHECK;
      separation = 2;
      void'($value$plusargs("first=%d", first));
      void'($value$plusargs("second=%d", second));
      void'($value$plusargs("separation=%d", separation));
      restart(interval);
      trace_from = reference - 6;
      trace_to = reference + 30;
      add_request(0, reference, first);
      add_request(1, reference + separation, second);
      wait_visits(last_visit);
      report_case("trace", $sformatf("%0d_%0d sep %0d", first, second, separation), last_visit);
      trace_from = -1;
    end

    // a check and a lookup two cycles later, then one more lookup at a later phase
    if (section == "all" || section == "leave") for (int third = 0; third < 2; third++) begin
      for (int offset = 8; offset < 8 + 4 * offsets; offset++) begin
        restart(interval);
        add_request(0, reference, OP_CHECK);
        add_request(1, reference + 2, OP_CHECK);
        if (third == 0) begin
          add_request(2, reference + offset, OP_COMMIT_I);
        end else begin
          add_request(0, reference + offset, OP_CHECK);
        end
        wait_visits(last_visit);
        report_case("leave", $sformatf("%s off %0d", third == 0 ? "commit_i" : "check", offset), last_visit);
      end
    end

    // back-to-back bursts, one lane held or all three lanes at once
    if (section == "all" || section == "burst") for (int kind = 0; kind < 4; kind++) begin
      for (int length = 0; length < 10; length++) begin
        for (int offset = 0; offset < offsets; offset++) begin
          restart(interval);
          for (int n = 0; n < lengths[length]; n++) begin
            case (kind)
              0: add_request(0, reference + offset, OP_COMMIT);
              1: add_request(0, reference + offset, OP_CHECK);
              2: add_request(0, reference + offset, n % 2 == 0 ? OP_CHECK : OP_COMMIT);
              default: add_request(n % 3, reference + offset, n % 3 == 2 ? OP_COMMIT_I : OP_COMMIT);
            endcase
          end
          wait_visits(last_visit);
          report_case("burst", $sformatf("%s len %0d off %0d", kind == 0 ? "commits" : kind == 1 ? "checks" :
                                         kind == 2 ? "alternating" : "three_lanes", lengths[length], offset),
                      last_visit);
        end
      end
    end

    // random traffic for two rounds, then three quiet rounds
    if (section == "all" || section == "random") for (int rate = 0; rate < 3; rate++) begin
      for (int seed = 1; seed <= seeds; seed++) begin
        int stop_visit;

        restart(interval);
        void'($urandom(seed * 7 + rate));
        random_from = reference;
        random_until = reference + 2 * base_round;
        random_rate = rate == 0 ? 20 : rate == 1 ? 50 : 200;
        while (cycle < random_until + 8) begin
          @(negedge clk_free);
        end
        stop_visit = visits;
        wait_visits(stop_visit + 3 * 512 + 1);
        random_rate = 0;
        for (int round = 0; REFERENCE + 512 * (round + 1) < stop_visit + 3 * 512 + 1; round++) begin
          longint from;
          longint finish_at;
          from = issue_time[REFERENCE + 512 * round];
          finish_at = issue_time[REFERENCE + 512 * (round + 1)];
          $display("random %0d rate %0d seed %0d round %0d length %0d extra %0d takes %0d lost %0d",
                   interval, rate == 0 ? 2 : rate == 1 ? 5 : 20, seed, round, finish_at - from, finish_at - from - base_round,
                   takes_between(from, finish_at), lost_between(from, finish_at));
        end
        $display("random %0d rate %0d seed %0d takes %0d over %0d cycles, traffic ends %0d, gate_closed %0d",
                 interval, rate == 0 ? 2 : rate == 1 ? 5 : 20, seed, take_time.size(), random_until - random_from,
                 random_until, gate_closed);
      end
    end

    $display("done");
    $finish;
  end

endmodule
