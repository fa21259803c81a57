`timescale 1ns/1ps

module resets_tb;

  import ddq_tb_pkg::*;

  // domains, in the order of their resets
  localparam int CORE = 0;
  localparam int RXA = 1;
  localparam int RXB = 2;
  localparam int TX = 3;
  localparam int CFG = 4;
  localparam int ALL = 5'b11111;

  localparam real CORE_PERIOD = 12.8;
  localparam real CFG_PERIOD = 40.0;
  localparam real CLEAR_NS = 512 * CORE_PERIOD;

  // bench margins where the specification gives no figure
  localparam real CROSSED_NS = 250.0;
  localparam real READY_CYCLES = 20.0;
  localparam real TX_SEES_CORE_NS = 80.0;
  localparam int LATE_ACK_CYCLES = 3;

  // a copy that left this close before rst_tx_n may be counted in TX_ABORT instead of TX_FRAMES
  localparam real REPORT_NS = 4 * CORE_PERIOD;

  real minimum_ns [5] = '{160.0, 64.0, 64.0, 64.0, 160.0};
  string reset_name [5] = '{"rst_core_n", "rst_rxa_n", "rst_rxb_n", "rst_tx_n", "rst_cfg_n"};
  real period [5] = '{CORE_PERIOD, 16.0, 16.0, 16.0, CFG_PERIOD};
  real phase [5];

  logic clk_core = 1'b0;
  logic clk_rxa = 1'b0;
  logic clk_rxb = 1'b0;
  logic clk_tx = 1'b0;
  logic clk_cfg = 1'b0;
  logic reset_n [5] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
  logic armed = 1'b0;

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
  logic        tx_tready [3] = '{1'b1, 1'b1, 1'b1};
  logic        cfg_req;
  logic        cfg_we;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [7:0]  scan_out;

  initial begin
    for (int lane = 0; lane < 3; lane++) begin
      rx_tdata[lane] = '0;
      rx_tkeep[lane] = '0;
      rx_tvalid[lane] = 1'b0;
      rx_tlast[lane] = 1'b0;
      rx_tuser[lane] = 1'b0;
    end
  end

  phoebe_ddq dut (
    .clk_core(clk_core),
    .clk_rxa(clk_rxa),
    .clk_rxb(clk_rxb),
    .clk_tx(clk_tx),
    .clk_cfg(clk_cfg),
    .rst_core_n(reset_n[CORE]),
    .rst_rxa_n(reset_n[RXA]),
    .rst_rxb_n(reset_n[RXB]),
    .rst_tx_n(reset_n[TX]),
    .rst_cfg_n(reset_n[CFG]),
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
    .txa_tready(tx_tready[0]),
    .txb_tdata(tx_tdata[1]),
    .txb_tkeep(tx_tkeep[1]),
    .txb_tvalid(tx_tvalid[1]),
    .txb_tlast(tx_tlast[1]),
    .txb_tuser(tx_tuser[1]),
    .txb_tready(tx_tready[1]),
    .txi_tdata(tx_tdata[2]),
    .txi_tkeep(tx_tkeep[2]),
    .txi_tvalid(tx_tvalid[2]),
    .txi_tlast(tx_tlast[2]),
    .txi_tuser(tx_tuser[2]),
    .txi_tready(tx_tready[2]),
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
    .rst_n(reset_n[CFG]),
    .armed(armed),
    .req(cfg_req),
    .we(cfg_we),
    .addr(cfg_addr),
    .wdata(cfg_wdata),
    .ack(cfg_ack),
    .rdata(cfg_rdata)
  );

  // clocks with random phases and offsets in ppm
  int seed = 1;

  initial begin
    real ppm [5];
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    ppm = '{0.0, 80.0, -60.0, 25.0, 150.0};
    for (int d = 0; d < 5; d++) begin
      phase[d] = 0.1 + $urandom_range(1000) * period[d] / 1000.0;
      if (d != CORE)
        period[d] = period[d] * (1.0 + ppm[d] * 1.0e-6 * ($urandom_range(1) ? 1.0 : -1.0));
    end
  end

  initial begin
    #0.001;
    #(phase[CORE]);
    forever begin
      clk_core = 1'b1;
      #(period[CORE] / 2.0);
      clk_core = 1'b0;
      #(period[CORE] / 2.0);
    end
  end

  initial begin
    #0.001;
    #(phase[RXA]);
    forever begin
      clk_rxa = 1'b1;
      #(period[RXA] / 2.0);
      clk_rxa = 1'b0;
      #(period[RXA] / 2.0);
    end
  end

  initial begin
    #0.001;
    #(phase[RXB]);
    forever begin
      clk_rxb = 1'b1;
      #(period[RXB] / 2.0);
      clk_rxb = 1'b0;
      #(period[RXB] / 2.0);
    end
  end

  initial begin
    #0.001;
    #(phase[TX]);
    forever begin
      clk_tx = 1'b1;
      #(period[TX] / 2.0);
      clk_tx = 1'b0;
      #(period[TX] / 2.0);
    end
  end

  initial begin
    #0.001;
    #(phase[CFG]);
    forever begin
      clk_cfg = 1'b1;
      #(period[CFG] / 2.0);
      clk_cfg = 1'b0;
      #(period[CFG] / 2.0);
    end
  end

  task automatic wait_edge(int domain);
    case (domain)
      CORE: @(posedge clk_core);
      RXA: @(posedge clk_rxa);
      RXB: @(posedge clk_rxb);
      TX: @(posedge clk_tx);
      default: @(posedge clk_cfg);
    endcase
  endtask

  function automatic int lane_domain(int lane);
    return lane == LANE_A ? RXA : lane == LANE_B ? RXB : TX;
  endfunction

  // named checks
  string check_names [$];
  int check_failures [string];
  int check_runs [string];
  string check_first [string];
  string current = "setup";

  function automatic void open_check(string name);
    current = name;
    if (!check_runs.exists(name)) begin
      check_names.push_back(name);
      check_runs[name] = 0;
      check_failures[name] = 0;
      check_first[name] = "";
    end
    check_runs[name]++;
  endfunction

  function automatic void wrong(string text);
    if (!check_failures.exists(current))
      open_check(current);
    check_failures[current]++;
    if (check_failures[current] <= 6)
      $display("FAIL %s at %0.1f ns: %s", current, $realtime, text);
    if (check_first[current] == "")
      check_first[current] = text;
  endfunction

  // frames offered on the receive ports
  class rx_frame;
    int id;
    int lane;
    int kind;
    int episode;
    bytes_t data;
    bytes_t want [3];
    bit dest [3];
    realtime sample_after;
    int gap;
    realtime t_first;
    realtime t_last;
    bit sent;
  endclass

  // frames seen on the transmit ports
  class tx_frame;
    int port;
    bytes_t data;
    bit user;
    bit cut;
    realtime t_start;
    realtime t_end;
  endclass

  // methods, because a push through pending[lane].items lands in a copy under Verilator
  class frame_queue;
    rx_frame items [$];

    function automatic void put(rx_frame frame);
      items.push_back(frame);
    endfunction

    function automatic rx_frame get();
      return items.pop_front();
    endfunction

    function automatic int size();
      return items.size();
    endfunction
  endclass

  rx_frame offered [$];
  frame_queue pending [3];
  tx_frame seen [$];
  int busy [3] = '{0, 0, 0};
  int next_id = 1;
  int episode = 0;

  // sources with their own table entries, numbers only ever increase
  bit [47:0] source [3][2];
  int number [3][2];

  function automatic void pick_sources();
    bit used [512];
    bit [47:0] candidate;
    int found;
    for (int i = 0; i < 512; i++)
      used[i] = 0;
    candidate = 48'h0050C2_300000 + 48'($urandom_range(65535));
    found = 0;
    while (found < 6) begin
      candidate = candidate + 48'h000000_01020B;
      if (!used[table_index(candidate)]) begin
        used[table_index(candidate)] = 1;
        source[found / 2][found % 2] = candidate;
        number[found / 2][found % 2] = $urandom_range(65535);
        found++;
      end
    end
  endfunction

  function automatic rx_frame make_frame(int lane, int length, int kind);
    rx_frame frame;
    int pick;
    bit [15:0] value;
    frame = new();
    frame.id = next_id++;
    frame.lane = lane;
    frame.kind = kind;
    frame.episode = episode;
    frame.gap = 12;
    frame.sample_after = 0.0;
    frame.t_first = 0.0;
    frame.t_last = 0.0;
    frame.sent = 0;
    pick = $urandom_range(1);
    value = 16'(number[lane][pick]);
    number[lane][pick] = (number[lane][pick] + 1) & 16'hffff;
    if (kind == KIND_HSR)
      frame.data = build_hsr(frame.id, lane, source[lane][pick], value, length);
    else
      frame.data = build_prp(frame.id, lane, source[lane][pick], value, length);
    for (int port = 0; port < 3; port++) begin
      frame.dest[port] = port != lane;
      if (lane == LANE_I)
        frame.want[port] = insert_tag(frame.data, value);
      else if (port == LANE_I && kind == KIND_HSR)
        frame.want[port] = strip_tag(frame.data);
      else
        frame.want[port] = frame.data;
    end
    return frame;
  endfunction

  function automatic rx_frame random_frame(int lane);
    int kind;
    kind = lane == LANE_I || $urandom_range(3) == 0 ? KIND_PRP : KIND_HSR;
    return make_frame(lane, $urandom_range(160, 60), kind);
  endfunction

  function automatic void offer(rx_frame frame, realtime sample_after = 0.0, int gap = 12);
    frame.sample_after = sample_after;
    frame.gap = gap;
    pending[frame.lane].put(frame);
    offered.push_back(frame);
  endfunction

  initial begin
    for (int lane = 0; lane < 3; lane++) begin
      pending[lane] = new();
      partial[lane] = new();
    end
  end

  // receive drivers
  // Inputs change 1 ns after the edge, so the design takes them at the next edge whatever order
  // the simulator gives to the bench and the design within one time step.
  for (genvar lane = 0; lane < 3; lane++) begin : driver
    localparam int DOMAIN = lane == LANE_A ? RXA : lane == LANE_B ? RXB : TX;
    rx_frame frame;
    int words;

    initial begin
      forever begin
        wait_edge(DOMAIN);
        if (pending[lane].size() > 0) begin
          frame = pending[lane].get();
          busy[lane] = 1;
          // the first word is sampled at the first edge after sample_after
          while ($realtime + period[DOMAIN] <= frame.sample_after)
            wait_edge(DOMAIN);
          words = (frame.data.size() + 1) / 2;
          for (int w = 0; w < words; w++) begin
            if (w > 0)
              wait_edge(DOMAIN);
            if (w == 0)
              frame.t_first = $realtime + period[DOMAIN];
            if (w == words - 1)
              frame.t_last = $realtime + period[DOMAIN];
            #1.0;
            rx_tdata[lane] = {2 * w + 1 < frame.data.size() ? frame.data[2 * w + 1] : 8'h00, frame.data[2 * w]};
            rx_tkeep[lane] = (w == words - 1 && frame.data.size() % 2 == 1) ? 2'b01 : 2'b11;
            rx_tvalid[lane] = 1'b1;
            rx_tlast[lane] = w == words - 1;
            rx_tuser[lane] = 1'b0;
          end
          frame.sent = 1;
          repeat (frame.gap) begin
            wait_edge(DOMAIN);
            #1.0;
            rx_tdata[lane] = '0;
            rx_tkeep[lane] = '0;
            rx_tvalid[lane] = 1'b0;
            rx_tlast[lane] = 1'b0;
          end
          busy[lane] = 0;
        end
      end
    end
  end

  // transmit monitor
  class byte_buffer;
    bytes_t data;

    function automatic void put(byte unsigned value);
      data.push_back(value);
    endfunction
  endclass

  byte_buffer partial [3];
  bit in_frame [3] = '{0, 0, 0};
  bit opening [3] = '{0, 0, 0};
  realtime started [3];
  bit held [3] = '{0, 0, 0};
  logic [20:0] held_word [3];
  realtime last_valid = 0.0;

  function automatic void record(int port, bit user, bit cut);
    tx_frame frame;
    frame = new();
    frame.port = port;
    frame.data = partial[port].data;
    frame.user = user;
    frame.cut = cut;
    frame.t_start = started[port];
    frame.t_end = $realtime;
    seen.push_back(frame);
    partial[port] = new();
    in_frame[port] = 0;
    opening[port] = 0;
  endfunction

  always @(posedge clk_tx) begin
    for (int port = 0; port < 3; port++) begin
      logic [20:0] word;
      word = {tx_tdata[port], tx_tkeep[port], tx_tvalid[port], tx_tlast[port], tx_tuser[port]};
      if (!armed) begin
      end else if (reset_n[TX] !== 1'b1) begin
        if (word !== 21'h0)
          wrong($sformatf("port %s output %06x while rst_tx_n is asserted", lane_name(port), word));
        if (opening[port])
          record(port, 1'b0, 1'b1);
        held[port] = 0;
      end else begin
        if ($isunknown(word))
          wrong($sformatf("port %s output unknown", lane_name(port)));
        if (tx_tvalid[port])
          last_valid = $realtime;
        if (!tx_tvalid[port] && (tx_tlast[port] || tx_tuser[port] || tx_tkeep[port] != 2'b00))
          wrong($sformatf("port %s tlast, tuser or tkeep without tvalid", lane_name(port)));
        if (opening[port] && !tx_tvalid[port])
          wrong($sformatf("port %s dropped tvalid inside a frame", lane_name(port)));
        if (tx_tvalid[port] && !tx_tlast[port] && (tx_tuser[port] || tx_tkeep[port] != 2'b11))
          wrong($sformatf("port %s tuser or partial tkeep before tlast", lane_name(port)));
        if (held[port] && word != held_word[port])
          wrong($sformatf("port %s changed a word that was not taken", lane_name(port)));
        held[port] = tx_tvalid[port] && !tx_tready[port];
        held_word[port] = word;
        if (tx_tvalid[port] && !opening[port]) begin
          opening[port] = 1;
          started[port] = $realtime;
        end
        if (tx_tvalid[port] && tx_tready[port]) begin
          in_frame[port] = 1;
          partial[port].put(tx_tdata[port][7:0]);
          if (tx_tkeep[port][1])
            partial[port].put(tx_tdata[port][15:8]);
          if (tx_tlast[port])
            record(port, tx_tuser[port], 1'b0);
        end
      end
    end
  end

  // register port while its logic is in reset
  realtime ack_rise [$];
  logic ack_before = 1'b0;
  logic req_before = 1'b0;
  realtime request_at = 0.0;

  always @(posedge clk_cfg) begin
    if (armed) begin
      if (reset_n[CFG] !== 1'b1 && (cfg_ack !== 1'b0 || cfg_rdata !== 32'h0))
        wrong($sformatf("cfg_ack %b, cfg_rdata %08x while rst_cfg_n is asserted", cfg_ack, cfg_rdata));
      if (cfg_ack === 1'b1 && ack_before !== 1'b1)
        ack_rise.push_back($realtime);
      if (cfg_req === 1'b1 && req_before !== 1'b1)
        request_at = $realtime;
    end
    ack_before = cfg_ack;
    req_before = cfg_req;
  end

  // resets
  realtime asserted_at = -1.0e9;
  realtime released_at [5];
  int event_mask = 0;

  task automatic wait_until(realtime at);
    if (at > $realtime)
      #(at - $realtime);
  endtask

  // every reset in the mask asserted together, each held for its minimum
  task automatic pulse(int mask, realtime at);
    wait_until(at);
    event_mask = mask;
    asserted_at = $realtime;
    for (int d = 0; d < 5; d++)
      if (mask[d]) begin
        reset_n[d] = 1'b0;
        released_at[d] = asserted_at + minimum_ns[d];
      end
    if (mask[CORE])
      for (int k = 2; k < 8; k++)
        setting[k] = reset_value[k];
    #0.5;
    if (mask[TX])
      for (int port = 0; port < 3; port++)
        if ({tx_tdata[port], tx_tkeep[port], tx_tvalid[port], tx_tlast[port], tx_tuser[port]} !== 21'h0)
          wrong($sformatf("port %s outputs not 0 just after rst_tx_n asserted", lane_name(port)));
    while (1) begin
      realtime next;
      next = 1.0e12;
      for (int d = 0; d < 5; d++)
        if (mask[d] && reset_n[d] === 1'b0 && released_at[d] < next)
          next = released_at[d];
      if (next == 1.0e12)
        break;
      wait_until(next);
      for (int d = 0; d < 5; d++)
        if (mask[d] && released_at[d] <= $realtime)
          reset_n[d] = 1'b1;
    end
  endtask

  function automatic realtime last_release();
    realtime latest;
    latest = asserted_at;
    for (int d = 0; d < 5; d++)
      if (event_mask[d] && released_at[d] > latest)
        latest = released_at[d];
    return latest;
  endfunction

  // when a lane takes frames again, by the bench's margin
  function automatic realtime lane_ready(int lane);
    realtime ready;
    int domain;
    domain = lane_domain(lane);
    ready = 0.0;
    if (event_mask[domain])
      ready = released_at[domain] + READY_CYCLES * period[domain];
    if (event_mask[CORE] && released_at[CORE] + CLEAR_NS + READY_CYCLES * period[domain] > ready)
      ready = released_at[CORE] + CLEAR_NS + READY_CYCLES * period[domain];
    return ready;
  endfunction

  function automatic realtime lane_blocked(int lane);
    realtime limit;
    int domain;
    domain = lane_domain(lane);
    limit = -1.0e9;
    if (event_mask[domain])
      limit = released_at[domain];
    if (event_mask[CORE] && released_at[CORE] > limit)
      limit = released_at[CORE];
    return limit;
  endfunction

  // registers
  localparam int COUNTERS = 22;
  bit [31:0] base [COUNTERS];
  bit [31:0] setting [8];
  bit [31:0] reset_value [8] = '{ID_VALUE, 32'h7, 32'h400, 32'h4, 32'h8020, 32'h8020, 32'h8020, 32'h0};

  task automatic read_counters(output bit [31:0] value [COUNTERS]);
    for (int k = 0; k < COUNTERS; k++)
      u_cfg.read(8'(8'h10 + k), value[k]);
  endtask

  task automatic random_settings();
    setting[2] = $urandom_range(3) == 0 ? 0 : $urandom_range(600, 1);
    setting[3] = $urandom_range(7);
    for (int k = 4; k < 7; k++)
      setting[k] = {16'h0, 8'($urandom_range(255, 144)), 2'b00, 6'($urandom_range(63, 24))};
    setting[7] = $urandom_range(65535);
    for (int k = 2; k < 8; k++)
      u_cfg.write(8'(k), setting[k]);
  endtask

  // traffic
  task automatic traffic(realtime from, realtime limit);
    for (int lane = 0; lane < 3; lane++) begin
      realtime at;
      at = from + $urandom_range(400);
      while (at < limit) begin
        rx_frame frame;
        int gap;
        frame = random_frame(lane);
        gap = 12 + (frame.data.size() + 1) / 2 + $urandom_range(40);
        offer(frame, at, gap);
        at = at + ((frame.data.size() + 1) / 2 + gap) * period[lane_domain(lane)];
      end
    end
  endtask

  function automatic bit senders_idle();
    return pending[0].size() == 0 && pending[1].size() == 0 && pending[2].size() == 0 &&
           busy[0] == 0 && busy[1] == 0 && busy[2] == 0;
  endfunction

  task automatic drain(realtime quiet = 2000.0);
    realtime start;
    start = $realtime;
    while (!senders_idle() && $realtime - start < 200000.0)
      @(posedge clk_tx);
    while (($realtime - last_valid < quiet || opening[0] || opening[1] || opening[2]) &&
           $realtime - start < 200000.0)
      @(posedge clk_tx);
    if ($realtime - start >= 200000.0)
      wrong("ports still busy after 200 us");
  endtask

  task automatic wait_clear();
    bit [31:0] status;
    int polls;
    polls = 0;
    do begin
      u_cfg.read(REG_STATUS, status);
      polls++;
    end while (!status[0] && polls < 100);
    if (!status[0])
      wrong("table clear not done after rst_core_n");
  endtask

  // outcome of one copy at its port
  localparam int NONE = 0;
  localparam int WHOLE = 1;
  localparam int BAD = 2;
  localparam int CUT = 3;
  localparam int FAULTY = 4;

  function automatic bit prefix_of(bytes_t part, bytes_t whole, int spare);
    if (part.size() > whole.size() + spare)
      return 0;
    for (int i = 0; i + spare < part.size(); i++)
      if (i >= whole.size() || part[i] != whole[i])
        return 0;
    return 1;
  endfunction

  function automatic int outcome(tx_frame copy, bytes_t want);
    if (copy == null)
      return NONE;
    if (copy.cut)
      return prefix_of(copy.data, want, 0) ? CUT : FAULTY;
    if (copy.user)
      return prefix_of(copy.data, want, 2) ? BAD : FAULTY;
    return copy.data == want ? WHOLE : FAULTY;
  endfunction

  // counter ranges for one episode
  int low [COUNTERS];
  int high [COUNTERS];
  int movable [3];

  function automatic void expect_count(bit [7:0] address, int from, int to);
    low[address - 8'h10] += from;
    high[address - 8'h10] += to;
  endfunction

  function automatic bit report_cleared(tx_frame copy);
    return event_mask[TX] && copy.t_end < asserted_at && asserted_at - copy.t_end < REPORT_NS;
  endfunction

  // a copy of a frame that the receive side took whole, under the transmit side of the reset
  function automatic bit copy_fits(rx_frame frame, tx_frame copy, int result, output bit lost);
    bit existed;
    lost = 0;
    if (result == FAULTY)
      return 0;
    if (copy != null && copy.t_end < asserted_at)
      return result == WHOLE;
    // only a frame that started before the reset can have a copy queued or in service at it
    existed = frame.t_first < asserted_at;
    if (event_mask[TX]) begin
      if (result == NONE) begin
        lost = existed;
        return existed;
      end
      if (copy.t_start < asserted_at) begin
        lost = result == CUT;
        return result == CUT;
      end
      return result == WHOLE;
    end
    if (event_mask[CORE]) begin
      if (result == NONE)
        return existed;
      if (copy.t_start < asserted_at + TX_SEES_CORE_NS)
        return result == WHOLE || result == BAD;
      return !existed && result == WHOLE;
    end
    return result == WHOLE;
  endfunction

  // judge every frame of the episode against the reset event
  function automatic void judge_frames();
    bit known [int];
    tx_frame copy_of [int];
    int copy_count [int];
    int lost_on [3];
    bit core;
    core = event_mask[CORE];
    for (int k = 0; k < COUNTERS; k++) begin
      low[k] = 0;
      high[k] = 0;
    end
    lost_on = '{0, 0, 0};
    movable = '{0, 0, 0};
    foreach (offered[i])
      known[offered[i].id] = 1;

    // attribute transmit frames
    foreach (seen[i]) begin
      int id;
      id = frame_id(seen[i].data);
      // the abort word of a short frame covers part of its identifier
      if (seen[i].data.size() < 6 || seen[i].user && seen[i].data.size() < 8) begin
        bit near;
        near = (event_mask[TX] && seen[i].cut) ||
               (core && seen[i].user && seen[i].t_start < asserted_at + TX_SEES_CORE_NS);
        if (!near)
          wrong($sformatf("port %s sent a fragment of %0d bytes away from a reset", lane_name(seen[i].port),
                          seen[i].data.size()));
        continue;
      end
      if (!known.exists(id))
        wrong($sformatf("port %s sent %0d bytes of frame %0d, which was never offered", lane_name(seen[i].port),
                        seen[i].data.size(), id));
      copy_of[4 * id + seen[i].port] = seen[i];
      if (!copy_count.exists(4 * id + seen[i].port))
        copy_count[4 * id + seen[i].port] = 0;
      copy_count[4 * id + seen[i].port]++;
      if (core && seen[i].t_start >= asserted_at + TX_SEES_CORE_NS && seen[i].t_start < released_at[CORE])
        wrong($sformatf("port %s started frame %0d while rst_core_n was asserted", lane_name(seen[i].port), id));
    end

    foreach (offered[i]) begin
      rx_frame frame;
      int lane;
      int domain;
      int result [3];
      bit lost [3];
      bit fits_in;
      bit fits_trunc;
      bit fits_drop;
      bit hit;
      bit late_ok;
      bit counted_base;
      realtime blocked;
      realtime ready;
      frame = offered[i];
      lane = frame.lane;
      domain = lane_domain(lane);
      if (!frame.sent) begin
        wrong($sformatf("frame %0d on lane %s was never sent", frame.id, lane_name(lane)));
        continue;
      end
      for (int port = 0; port < 3; port++) begin
        if (copy_count.exists(4 * frame.id + port) && copy_count[4 * frame.id + port] > 1)
          wrong($sformatf("frame %0d sent %0d times on port %s", frame.id, copy_count[4 * frame.id + port],
                          lane_name(port)));
        if (!frame.dest[port] && copy_count.exists(4 * frame.id + port))
          wrong($sformatf("frame %0d sent back on its own port %s", frame.id, lane_name(port)));
      end
      for (int port = 0; port < 3; port++) begin
        tx_frame copy;
        copy = copy_of.exists(4 * frame.id + port) ? copy_of[4 * frame.id + port] : null;
        result[port] = frame.dest[port] ? outcome(copy, frame.want[port]) : NONE;
      end
      hit = event_mask[domain] || core;
      blocked = lane_blocked(lane);
      ready = lane_ready(lane);
      late_ok = !core || frame.t_first > released_at[CORE];
      counted_base = !core || frame.t_first > released_at[CORE];

      // which receive outcomes the reset allows
      fits_in = 1;
      for (int port = 0; port < 3; port++)
        if (frame.dest[port]) begin
          tx_frame copy;
          copy = copy_of.exists(4 * frame.id + port) ? copy_of[4 * frame.id + port] : null;
          if (!copy_fits(frame, copy, result[port], lost[port]))
            fits_in = 0;
        end
      fits_trunc = 0;
      fits_drop = 0;
      if (hit && frame.t_last + CROSSED_NS >= asserted_at && frame.t_first < asserted_at) begin
        fits_trunc = 1;
        for (int port = 0; port < 3; port++)
          if (frame.dest[port]) begin
            bit ring_copy;
            ring_copy = frame.kind == KIND_HSR && port != LANE_I;
            if (!(result[port] == NONE || ring_copy && (result[port] == BAD || result[port] == CUT)))
              fits_trunc = 0;
          end
        // a first word that had not crossed when the reset came leaves nothing to truncate
        fits_drop = result[0] == NONE && result[1] == NONE && result[2] == NONE &&
                    (core || frame.t_first >= asserted_at - 100.0);
      end else if (hit && frame.t_first >= asserted_at && frame.t_first < ready) begin
        fits_drop = result[0] == NONE && result[1] == NONE && result[2] == NONE;
        // in reset, in progress at the release, or in the first cycle after it
        if (frame.t_first <= blocked + period[domain] * 1.001)
          fits_in = 0;
      end

      if (!fits_in && !fits_trunc && !fits_drop) begin
        wrong($sformatf("frame %0d on lane %s (%0.1f to %0.1f ns): copies A %0d, B %0d, I %0d do not fit %s at %0.1f ns",
                        frame.id, lane_name(lane), frame.t_first, frame.t_last, result[0], result[1], result[2],
                        event_name(), asserted_at));
        continue;
      end

      // counters
      if (counted_base) begin
        int ambiguous;
        ambiguous = fits_in + fits_trunc + fits_drop > 1;
        if (fits_in)
          expect_count(REG_RX_FRAMES + 8'(lane), ambiguous ? 0 : 1, 1);
        if (fits_trunc)
          expect_count(REG_RX_BAD + 8'(lane), ambiguous || frame.t_first >= asserted_at - 100.0 ? 0 : 1, 1);
        if (fits_drop) begin
          bit exact;
          exact = core && frame.t_first > released_at[CORE] + 300.0 &&
                  frame.t_first < released_at[CORE] + CLEAR_NS - 300.0;
          expect_count(REG_RX_DROP + 8'(lane), exact && !fits_in ? 1 : 0, 1);
        end
        for (int port = 0; port < 3; port++)
          if (frame.dest[port]) begin
            if (result[port] == WHOLE) begin
              expect_count(REG_TX_FRAMES + 8'(port), 1, 1);
              if (report_cleared(copy_of[4 * frame.id + port]))
                movable[port]++;
            end
            if (fits_in && !ambiguous && lost[port]) begin
              expect_count(REG_TX_ABORT, 1, 1);
              lost_on[port]++;
            end else if (fits_in && lost[port]) begin
              expect_count(REG_TX_ABORT, 0, 1);
            end
            // a copy ended bad is counted as sent when its frame was bad, and as aborted on an underrun
            if (result[port] == BAD && !core) begin
              expect_count(REG_TX_ABORT, 0, 1);
              expect_count(REG_TX_FRAMES + 8'(port), 0, 1);
            end
          end
      end
    end
    for (int port = 0; port < 3; port++)
      if (lost_on[port] > 2)
        wrong($sformatf("port %s lost %0d copies at %s, more than the copy in service", lane_name(port),
                        lost_on[port], event_name()));

  endfunction

  function automatic void list_episode();
    $display("  reset %s asserted at %0.1f ns", event_name(), asserted_at);
    foreach (offered[i])
      $display("  offered %0d lane %s kind %0d, %0d bytes, %0.1f to %0.1f ns", offered[i].id, lane_name(offered[i].lane),
               offered[i].kind, offered[i].data.size(), offered[i].t_first, offered[i].t_last);
    foreach (seen[i])
      $display("  seen on %s: frame %0d, %0d bytes, user %0d, cut %0d, %0.1f to %0.1f ns", lane_name(seen[i].port),
               frame_id(seen[i].data), seen[i].data.size(), seen[i].user, seen[i].cut, seen[i].t_start, seen[i].t_end);
  endfunction

  task automatic judge();
    localparam int FRAMES = REG_TX_FRAMES - 8'h10;
    localparam int ABORT = REG_TX_ABORT - 8'h10;
    bit [31:0] now [COUNTERS];
    int delta [COUNTERS];
    int failures;
    bit [31:0] status;
    bit [31:0] value;
    bit core;
    core = event_mask[CORE];
    failures = check_failures[current];
    judge_frames();

    // counters against the ranges
    read_counters(now);
    for (int k = 0; k < COUNTERS; k++) begin
      delta[k] = int'(now[k] - (core ? 32'h0 : base[k]));
      base[k] = now[k];
      if (movable.sum() > 0 && (k == ABORT || k >= FRAMES && k < FRAMES + 3))
        continue;
      if (delta[k] < low[k] || delta[k] > high[k])
        wrong($sformatf("counter %02x moved by %0d in the episode, expected %0d to %0d at %s", 8'h10 + k, delta[k],
                        low[k], high[k], event_name()));
    end

    // each movable copy takes one count either from TX_FRAMES of its port or from TX_ABORT
    if (movable.sum() > 0) begin
      int least;
      int most;
      bit fits;
      least = 0;
      most = 0;
      fits = 1;
      for (int port = 0; port < 3; port++) begin
        int from;
        int to;
        from = low[FRAMES + port] - delta[FRAMES + port];
        from = from < 0 ? 0 : from;
        to = high[FRAMES + port] - delta[FRAMES + port];
        to = to > movable[port] ? movable[port] : to;
        if (from > to)
          fits = 0;
        least += from;
        most += to;
      end
      if (delta[ABORT] - high[ABORT] > least)
        least = delta[ABORT] - high[ABORT];
      if (delta[ABORT] - low[ABORT] < most)
        most = delta[ABORT] - low[ABORT];
      if (!fits || least > most)
        wrong($sformatf("TX_FRAMES moved by %0d, %0d, %0d and TX_ABORT by %0d, expected %0d to %0d, %0d to %0d, %0d to %0d and %0d to %0d with %0d, %0d, %0d copies counted in either at %s",
                        delta[FRAMES], delta[FRAMES + 1], delta[FRAMES + 2], delta[ABORT], low[FRAMES], high[FRAMES],
                        low[FRAMES + 1], high[FRAMES + 1], low[FRAMES + 2], high[FRAMES + 2], low[ABORT], high[ABORT],
                        movable[0], movable[1], movable[2], event_name()));
    end
    u_cfg.read(REG_STATUS, status);
    if (status[0] !== 1'b1 || status[16:8] !== 9'd256 || status[30:24] !== 7'd64)
      wrong($sformatf("STATUS %08x once idle: clear done %0d, %0d free cells, %0d free descriptors", status, status[0],
                      status[16:8], status[30:24]));
    for (int k = 0; k < 8; k++) begin
      if (k == 1)
        continue;
      u_cfg.read(8'(k), value);
      if (value !== (k == 0 ? ID_VALUE : setting[k]))
        wrong($sformatf("register %02x reads %08x after %s, expected %08x", k, value, event_name(),
                        k == 0 ? ID_VALUE : setting[k]));
      setting[k] = value;
    end
    if (errors > 0) begin
      wrong($sformatf("%0d register port errors", errors));
      errors = 0;
    end
    if (verbose && check_failures[current] > failures)
      list_episode();
    if (current == "sweep_egress_calibration")
      foreach (seen[i])
        if (seen[i].t_start > transfer_origin && egress_start[seen[i].port] == 0.0) begin
          egress_start[seen[i].port] = seen[i].t_start - transfer_origin;
          egress_end[seen[i].port] = seen[i].t_end - transfer_origin;
        end
    offered.delete();
    seen.delete();
    ack_rise.delete();
  endtask

  function automatic string event_name();
    string text;
    if (event_mask == ALL)
      return "all resets";
    text = "";
    for (int d = 0; d < 5; d++)
      if (event_mask[d])
        text = {text, text == "" ? "" : "+", reset_name[d]};
    return text == "" ? "no reset" : text;
  endfunction

  // late acknowledges of a core reset
  task automatic judge_acks();
    if (!event_mask[CORE])
      return;
    foreach (ack_rise[i])
      if (ack_rise[i] > asserted_at + LATE_ACK_CYCLES * period[CFG] + 1.0 && ack_rise[i] <= released_at[CORE])
        wrong($sformatf("cfg_ack rose %0.1f ns after rst_core_n asserted, while it is held", ack_rise[i] - asserted_at));
  endtask

  realtime transfer_origin = 0.0;
  realtime egress_start [3] = '{0.0, 0.0, 0.0};
  realtime egress_end [3] = '{0.0, 0.0, 0.0};

  task automatic begin_episode(string name);
    open_check(name);
    episode++;
    event_mask = 0;
    asserted_at = -1.0e9;
    offered.delete();
    seen.delete();
    ack_rise.delete();
  endtask

  // traffic flows again once every lane is ready, and the episode is judged
  task automatic after_reset();
    realtime limit;
    if (event_mask[CORE])
      wait_until(released_at[CORE] + CLEAR_NS + 500.0);
    limit = 0.0;
    for (int lane = 0; lane < 3; lane++)
      if (lane_ready(lane) > limit)
        limit = lane_ready(lane);
    wait_until(limit + 10.0);
    if (event_mask[CORE])
      wait_clear();
    for (int lane = 0; lane < 3; lane++) begin
      offer(random_frame(lane), $realtime + 10.0 * lane);
      offer(random_frame(lane));
    end
    drain();
    judge_acks();
    judge();
  endtask

  // each reset alone, or all together, at a random time in random traffic
  task automatic mid_traffic(int mask);
    realtime start;
    bit stop;
    bit [31:0] value;
    random_settings();
    start = $realtime + 100.0;
    traffic(start, start + 5000.0);
    stop = 0;
    fork
      pulse(mask, start + 1000.0 + $urandom_range(3000) + $urandom_range(1000) / 97.0);
      // reads of ID keep the register port busy across the reset
      while (!stop) begin
        u_cfg.read(REG_ID, value);
        if (!u_cfg.aborted && value !== ID_VALUE)
          wrong($sformatf("ID read %08x near %s, acknowledged %0.1f ns after the reset asserted", value, event_name(),
                          ack_rise.size() > 0 ? ack_rise[ack_rise.size() - 1] - asserted_at : 0.0));
        if (event_mask != 0 && $realtime > last_release() + 200.0)
          stop = 1;
      end
    join
  endtask

  // a frame on every receive port, an access on the register port and ready on every
  // transmit port, each in the first cycle after the reset ends
  task automatic first_cycle(int mask);
    realtime start;
    realtime release_time;
    bit [31:0] value;
    bit [31:0] status;
    random_settings();
    @(posedge clk_tx);
    #1.0;
    for (int port = 0; port < 3; port++)
      tx_tready[port] = 1'b0;
    for (int lane = 0; lane < 3; lane++)
      offer(random_frame(lane), $realtime + 20.0 * lane);
    wait_until($realtime + 3000.0);
    start = $realtime + 200.0 + $urandom_range(1000) / 37.0;
    release_time = start;
    for (int d = 0; d < 5; d++)
      if (mask[d] && start + minimum_ns[d] > release_time)
        release_time = start + minimum_ns[d];
    for (int lane = 0; lane < 3; lane++) begin
      offer(random_frame(lane), release_time);
      offer(random_frame(lane));
    end
    fork
      pulse(mask, start);
      begin
        // ready changes just after the last edge before the release
        wait_until(release_time - 3.0 * period[TX]);
        @(posedge clk_tx);
        while ($realtime + period[TX] <= release_time)
          @(posedge clk_tx);
        #1.0;
        for (int port = 0; port < 3; port++)
          tx_tready[port] = 1'b1;
      end
      begin
        // the master drives cfg_req on its next edge, so it is called half a cycle ahead of that edge
        wait_until(release_time - 3.0 * period[CFG]);
        @(posedge clk_cfg);
        while ($realtime + 2.0 * period[CFG] <= release_time)
          @(posedge clk_cfg);
        #(period[CFG] / 2.0);
        value = {16'h0, 8'($urandom_range(255, 144)), 2'b00, 6'($urandom_range(63, 24))};
        u_cfg.write(REG_LIMIT_A + 2, value);
        if (u_cfg.aborted)
          wrong("access in the first cycle after the release was aborted");
        setting[6] = value;
        u_cfg.read(REG_STATUS, status);
        if (mask[CORE] && (status[0] !== 1'b0 || status[16:8] !== 9'd256 || status[30:24] !== 7'd64))
          wrong($sformatf("STATUS %08x just after rst_core_n, expected clear not done and empty store", status));
      end
    join
  endtask

  // quiet start with the clocks in one phase relation, then one frame on every receive port
  task automatic transfer(int mask, realtime offset);
    realtime origin;
    random_settings();
    traffic($realtime + 50.0, $realtime + 1200.0);
    drain(1500.0);
    origin = 320.0 * $floor($realtime / 320.0) + 640.0;
    offer(make_frame(LANE_A, 64, KIND_HSR), origin);
    offer(make_frame(LANE_B, 64, KIND_HSR), origin);
    offer(make_frame(LANE_I, 64, KIND_PRP), origin);
    transfer_origin = origin;
    if (mask != 0)
      pulse(mask, origin + offset);
  endtask

  // reset across one register access, both toggles included
  task automatic register_access(int mask, realtime offset);
    realtime origin;
    realtime ack_at;
    int address;
    bit write;
    bit [31:0] value;
    bit [31:0] result;
    bit [31:0] previous;
    bit [31:0] readback;
    bit early;
    bit taken_ok;
    int failures;
    realtime requested;
    bit [31:0] second;
    bit aborted;
    failures = check_failures[current];
    random_settings();
    traffic($realtime + 50.0, $realtime + 1200.0);
    drain(1500.0);
    origin = 320.0 * $floor($realtime / 320.0) + 640.0;
    write = $urandom_range(1);
    address = $urandom_range(7, 2);
    value = 32'($urandom_range(400, 1));
    if (address == 3)
      value = value % 8;
    if (address >= 4 && address <= 6)
      value = {16'h0, 8'($urandom_range(255, 144)), 2'b00, 6'($urandom_range(63, 24))};
    previous = setting[address];
    wait_until(origin - period[CFG] / 2.0);
    ack_at = 0.0;
    fork
      begin
        u_cfg.access(write, 8'(address), value, result);
        aborted = u_cfg.aborted;
        requested = request_at;
        if (ack_rise.size() > 0 && ack_rise[ack_rise.size() - 1] > requested)
          ack_at = ack_rise[ack_rise.size() - 1];
      end
      pulse(mask, origin + offset);
    join
    wait_until(last_release() + 100.0);
    if (mask[CORE])
      wait_until(released_at[CORE] + CLEAR_NS + 500.0);
    u_cfg.read(8'(address), readback);
    u_cfg.read(8'(address), second);
    if (second !== readback)
      wrong($sformatf("two reads of register %02x after %s returned %08x, then %08x", address, event_name(), readback,
                      second));

    // what the access may have left behind
    if (mask[CFG] && aborted) begin
      // a request raised while rst_cfg_n is asserted must not be performed
      taken_ok = write && !mask[CORE] && requested < asserted_at;
      if (readback !== (mask[CORE] ? reset_value[address] : previous) && !(taken_ok && readback === value))
        wrong($sformatf("register %02x reads %08x after an access cut by %s, expected %08x%s", address, readback,
                        event_name(), mask[CORE] ? reset_value[address] : previous,
                        taken_ok ? $sformatf(" or %08x", value) : ""));
    end else if (mask[CORE]) begin
      early = ack_at > 0.0 && ack_at <= asserted_at + LATE_ACK_CYCLES * period[CFG] + 1.0;
      if (early && readback !== reset_value[address])
        wrong($sformatf("register %02x reads %08x after an access acknowledged at the reset, expected %08x", address,
                        readback, reset_value[address]));
      if (!early && ack_at <= released_at[CORE])
        wrong($sformatf("access acknowledged %0.1f ns after rst_core_n asserted", ack_at - asserted_at));
      if (!early && write && readback !== value)
        wrong($sformatf("register %02x reads %08x after a write held through rst_core_n, expected %08x", address,
                        readback, value));
      if (!early && !write && result !== reset_value[address])
        wrong($sformatf("read of %02x held through rst_core_n returned %08x, expected the reset value %08x", address,
                        result, reset_value[address]));
      if (early && !write && result !== previous)
        wrong($sformatf("read of %02x acknowledged at rst_core_n returned %08x, expected %08x", address, result,
                        previous));
    end else if (readback !== (write ? value : previous)) begin
      wrong($sformatf("register %02x reads %08x, expected %08x", address, readback, write ? value : previous));
    end
    if (verbose && check_failures[current] > failures)
      $display("  %s %02x value %08x, before %08x, request at %0.1f, ack at %0.1f, reset at %0.1f ns, aborted %0d, result %08x",
               write ? "write" : "read", address, value, previous, requested, ack_at, asserted_at, aborted, result);
    setting[address] = readback;
  endtask

  // verdict
  task automatic finish();
    int passed;
    int failed;
    passed = 0;
    failed = 0;
    foreach (check_names[i]) begin
      string name;
      name = check_names[i];
      if (check_failures[name] == 0) begin
        passed++;
        $display("PASS %s: %0d episodes", name, check_runs[name]);
      end else begin
        failed++;
        $display("FAIL %s: %0d failures in %0d episodes, first: %s", name, check_failures[name], check_runs[name],
                 check_first[name]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  // episode plan
  localparam int MID = 0;
  localparam int FIRST = 1;
  localparam int TRANSFER = 2;
  localparam int REGISTER = 3;

  string plan_name [$];
  int plan_kind [$];
  int plan_mask [$];
  real plan_offset [$];
  string only = "";
  bit verbose = 0;
  int repeats = 3;
  real step = 5.3;

  function automatic void plan(string name, int kind, int mask, real offset = 0.0);
    if (only != "" && only != name.substr(0, only.len() - 1))
      return;
    plan_name.push_back(name);
    plan_kind.push_back(kind);
    plan_mask.push_back(mask);
    plan_offset.push_back(offset);
  endfunction

  function automatic string suffix(int mask);
    return mask == ALL ? "all" : mask == (1 << CORE) ? reset_name[CORE] : mask == (1 << RXA) ? reset_name[RXA] :
           mask == (1 << RXB) ? reset_name[RXB] : mask == (1 << TX) ? reset_name[TX] : reset_name[CFG];
  endfunction

  initial begin
    int sweep_masks [5];
    int egress_masks [3];
    int register_masks [3];
    realtime duration;
    void'($value$plusargs("only=%s", only));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("repeats=%d", repeats));
    void'($value$plusargs("step=%f", step));
    u_cfg.timeout_cycles = 1000;
    pick_sources();
    #200.0;
    for (int d = 0; d < 5; d++)
      reset_n[d] = 1'b1;
    armed = 1'b1;
    for (int k = 2; k < 8; k++)
      setting[k] = reset_value[k];
    wait_clear();
    read_counters(base);

    // an undisturbed write gives the register window
    @(posedge clk_cfg);
    duration = $realtime;
    u_cfg.write(REG_SWEEP_INTERVAL, setting[2]);
    duration = $realtime - duration - period[CFG];
    $display("clock phases core %0.2f, rxa %0.2f, rxb %0.2f, tx %0.2f, cfg %0.2f ns", phase[CORE], phase[RXA],
             phase[RXB], phase[TX], phase[CFG]);
    $display("register write takes %0.1f ns from cfg_req to the fall of cfg_ack", duration);

    for (int d = 0; d < 5; d++)
      for (int k = 0; k < repeats; k++)
        plan({"alone_", reset_name[d]}, MID, 1 << d);
    for (int k = 0; k < repeats; k++)
      plan("all_together", MID, ALL);
    for (int d = 0; d < 5; d++)
      plan({"first_cycle_", reset_name[d]}, FIRST, 1 << d);
    plan("first_cycle_all", FIRST, ALL);
    sweep_masks = '{1 << RXA, 1 << RXB, 1 << TX, 1 << CORE, ALL};
    foreach (sweep_masks[m])
      for (int window = 0; window < 2; window++)
        for (real offset = -16.0; offset < 150.0; offset = offset + step)
          plan({"sweep_ingress_", suffix(sweep_masks[m])}, TRANSFER, sweep_masks[m], offset + window * 31 * 16.0);
    plan("sweep_egress_calibration", TRANSFER, 0);
    register_masks = '{1 << CFG, 1 << CORE, ALL};
    foreach (register_masks[m])
      for (real offset = -40.0; offset < duration + 40.0; offset = offset + step)
        plan({"sweep_register_", suffix(register_masks[m])}, REGISTER, register_masks[m], offset);

    while (plan_name.size() > 0) begin
      string name;
      int kind;
      int mask;
      real offset;
      name = plan_name.pop_front();
      kind = plan_kind.pop_front();
      mask = plan_mask.pop_front();
      offset = plan_offset.pop_front();
      begin_episode(name);
      case (kind)
        MID: mid_traffic(mask);
        FIRST: first_cycle(mask);
        TRANSFER: transfer(mask, offset);
        default: register_access(mask, offset);
      endcase
      after_reset();

      // the egress windows follow from where the first and last words of the first copies left
      if (name == "sweep_egress_calibration") begin
        egress_masks = '{1 << TX, 1 << CORE, ALL};
        $display("first copies leave ports A, B, I %0.1f, %0.1f, %0.1f ns after the receive frames start",
                 egress_start[0], egress_start[1], egress_start[2]);
        $display("and end %0.1f, %0.1f, %0.1f ns after", egress_end[0], egress_end[1], egress_end[2]);
        foreach (egress_masks[m])
          for (int port = 0; port < 3; port++) begin
            // ports A and B run together, so one window covers both
            if (port == LANE_B && egress_start[LANE_B] - egress_start[LANE_A] < 60.0 &&
                egress_start[LANE_A] - egress_start[LANE_B] < 60.0)
              continue;
            for (real offset = egress_start[port] - 200.0; offset < egress_start[port] + 50.0; offset = offset + step)
              plan({"sweep_egress_", suffix(egress_masks[m])}, TRANSFER, egress_masks[m], offset);
            for (real offset = egress_end[port] - 200.0; offset < egress_end[port] + 50.0; offset = offset + step)
              plan({"sweep_egress_", suffix(egress_masks[m])}, TRANSFER, egress_masks[m], offset);
          end
      end
    end
    finish();
  end

  initial begin
    real limit_us;
    limit_us = 60000.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    wrong("watchdog: run did not finish");
    finish();
  end

endmodule
