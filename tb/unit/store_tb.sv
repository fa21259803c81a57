module store_tb;

  localparam int OP_CHECK = 1;
  localparam int OP_COMMIT = 2;
  localparam int OP_CHECK_COMMIT = 3;
  localparam int OP_COMMIT_I = 4;

  localparam int CLASS_PLAIN = 0;
  localparam int CLASS_HSR = 1;
  localparam int CLASS_PRP = 2;

  localparam int KIND_FORWARD = 0;
  localparam int KIND_STRIP = 1;
  localparam int KIND_INSERT = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.4 clk = ~clk;

  // parser side
  logic        hw_valid [3];
  logic [15:0] hw_data [3];
  logic        hw_last [3];
  logic        hw_onebyte [3];
  logic        hw_bad [3];
  logic        hw_first [3];
  logic        hw_ready [3];
  logic [1:0]  fr_class [3];
  logic [15:0] fr_seq [3];

  // engine results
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

  // writer and queue manager
  logic        alloc_grant [3];
  logic [7:0]  alloc_cell [3];
  logic        alloc_none [3];
  logic        alloc_req [3];
  logic        lane_free [3];
  logic        store_stop [3];
  logic        fs_valid [3];
  logic        fs_stored [3];
  logic [7:0]  fs_cell [3];
  logic        fe_valid [3];
  logic        fe_bad [3];
  logic        fe_trunc [3];
  logic [1:0]  fe_class [3];
  logic [15:0] fe_seq [3];
  logic        leave_valid;
  logic [1:0]  leave_lane;
  logic [7:0]  leave_cell;
  logic        leave_last;
  logic [10:0] leave_length;
  logic        bank_we [4];
  logic [8:0]  bank_waddr [4];
  logic [31:0] bank_wdata [4];
  logic        link_we;
  logic [7:0]  link_wcell;
  logic [31:0] link_wdata;
  logic [9:0]  prog_hw [3];
  logic        prog_open [3];
  logic        writer_busy;

  // egress side
  logic        rd_valid [3];
  logic [1:0]  rd_bank [3];
  logic [8:0]  rd_addr [3];
  logic        rd_ready [3];
  logic [31:0] rd_data [4];
  logic [1:0]  rd_owner [4];
  logic        rd_data_valid [4];
  logic        walk_lk_valid;
  logic [7:0]  walk_lk_cell;
  logic        walk_lk_ready;
  logic        lk_valid [3];
  logic [7:0]  lk_cell [3];
  logic        lk_ready [3];
  logic [31:0] lk_data;
  logic [1:0]  lk_owner;
  logic        lk_data_valid;
  logic        buffer_busy;

  logic [5:0]  desc_limit [3];
  logic [7:0]  cell_limit [3];
  logic        head_valid [3];
  logic [5:0]  head_desc [3];
  logic [7:0]  head_first_cell [3];
  logic [1:0]  head_lane [3];
  logic [1:0]  head_kind [3];
  logic [15:0] head_seq [3];
  logic [10:0] head_length [3];
  logic        head_complete [3];
  logic        take [3];
  logic        svc_complete [3];
  logic [5:0]  svc_counted [3];
  logic        cell_done_valid [3];
  logic [7:0]  cell_done_cell [3];
  logic        cell_done_ready [3];
  logic        end_valid [3];
  logic        end_abort [3];
  logic [7:0]  end_cell [3];
  logic [5:0]  end_done_cells [3];
  logic        end_ready [3];
  logic        rx_frames [3];
  logic        rx_bad [3];
  logic        discard [3];
  logic        drop_limit [3];
  logic        collision;
  logic        no_buffer;
  logic [8:0]  free_cells;
  logic [6:0]  free_descs;
  logic        queue_busy;

  ddq_cell_writer u_writer (
    .clk(clk),
    .rst_n(rst_n),
    .hw_valid(hw_valid),
    .hw_data(hw_data),
    .hw_last(hw_last),
    .hw_onebyte(hw_onebyte),
    .hw_bad(hw_bad),
    .hw_first(hw_first),
    .hw_ready(hw_ready),
    .fr_class(fr_class),
    .fr_seq(fr_seq),
    .alloc_grant(alloc_grant),
    .alloc_cell(alloc_cell),
    .alloc_none(alloc_none),
    .alloc_req(alloc_req),
    .lane_free(lane_free),
    .store_stop(store_stop),
    .fs_valid(fs_valid),
    .fs_stored(fs_stored),
    .fs_cell(fs_cell),
    .fe_valid(fe_valid),
    .fe_bad(fe_bad),
    .fe_trunc(fe_trunc),
    .fe_class(fe_class),
    .fe_seq(fe_seq),
    .leave_valid(leave_valid),
    .leave_lane(leave_lane),
    .leave_cell(leave_cell),
    .leave_last(leave_last),
    .leave_length(leave_length),
    .bank_we(bank_we),
    .bank_waddr(bank_waddr),
    .bank_wdata(bank_wdata),
    .link_we(link_we),
    .link_wcell(link_wcell),
    .link_wdata(link_wdata),
    .prog_hw(prog_hw),
    .prog_open(prog_open),
    .busy(writer_busy)
  );

  ddq_buffer u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .bank_we(bank_we),
    .bank_waddr(bank_waddr),
    .bank_wdata(bank_wdata),
    .link_we(link_we),
    .link_wcell(link_wcell),
    .link_wdata(link_wdata),
    .rd_valid(rd_valid),
    .rd_bank(rd_bank),
    .rd_addr(rd_addr),
    .rd_ready(rd_ready),
    .rd_data(rd_data),
    .rd_owner(rd_owner),
    .rd_data_valid(rd_data_valid),
    .walk_lk_valid(walk_lk_valid),
    .walk_lk_cell(walk_lk_cell),
    .walk_lk_ready(walk_lk_ready),
    .lk_valid(lk_valid),
    .lk_cell(lk_cell),
    .lk_ready(lk_ready),
    .lk_data(lk_data),
    .lk_owner(lk_owner),
    .lk_data_valid(lk_data_valid),
    .busy(buffer_busy)
  );

  ddq_queue_manager u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .desc_limit(desc_limit),
    .cell_limit(cell_limit),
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
    .alloc_grant(alloc_grant),
    .alloc_cell(alloc_cell),
    .alloc_none(alloc_none),
    .alloc_req(alloc_req),
    .lane_free(lane_free),
    .store_stop(store_stop),
    .fs_valid(fs_valid),
    .fs_stored(fs_stored),
    .fs_cell(fs_cell),
    .fe_valid(fe_valid),
    .fe_bad(fe_bad),
    .fe_trunc(fe_trunc),
    .fe_class(fe_class),
    .fe_seq(fe_seq),
    .leave_valid(leave_valid),
    .leave_lane(leave_lane),
    .leave_cell(leave_cell),
    .leave_last(leave_last),
    .leave_length(leave_length),
    .head_valid(head_valid),
    .head_desc(head_desc),
    .head_first_cell(head_first_cell),
    .head_lane(head_lane),
    .head_kind(head_kind),
    .head_seq(head_seq),
    .head_length(head_length),
    .head_complete(head_complete),
    .take(take),
    .svc_complete(svc_complete),
    .svc_counted(svc_counted),
    .cell_done_valid(cell_done_valid),
    .cell_done_cell(cell_done_cell),
    .cell_done_ready(cell_done_ready),
    .end_valid(end_valid),
    .end_abort(end_abort),
    .end_cell(end_cell),
    .end_done_cells(end_done_cells),
    .end_ready(end_ready),
    .walk_lk_valid(walk_lk_valid),
    .walk_lk_cell(walk_lk_cell),
    .walk_lk_ready(walk_lk_ready),
    .lk_data(lk_data),
    .rx_frames(rx_frames),
    .rx_bad(rx_bad),
    .discard(discard),
    .drop_limit(drop_limit),
    .collision(collision),
    .no_buffer(no_buffer),
    .free_cells(free_cells),
    .free_descs(free_descs),
    .busy(queue_busy)
  );

  // frames and their expected copies
  class frame_t;
    int id;
    int lane;
    int kind;
    int length;
    bit bad;
    int seq;
    byte unsigned data [];
    bit ring_fwd;
    bit icopy_pending;
    bit deliver;
    bit collide;
    int check_delay;
    int final_delay;
    bit wanted [3];
    int taken [3];
    int completed [3];
    int aborted [3];
    bit truncated;
    bit closed;
  endclass

  frame_t frames [$];
  frame_t waiting [$];
  frame_t lane_current [3];
  frame_t lane_writing [3];
  frame_t cell_owner [256];

  int passed = 0;
  int failed = 0;
  int errors = 0;
  int cycle = 0;
  int seed = 1;

  function automatic void error(string text);
    errors++;
    if (errors <= 30) begin
      $display("error: %0d: %s", cycle, text);
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // counters seen on the pulse outputs
  int count_rx_frames [3];
  int count_rx_bad [3];
  int count_discard [3];
  int count_drop_limit [3];
  int count_collision;
  int count_no_buffer;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < 3; i++) begin
        count_rx_frames[i] += int'(rx_frames[i]);
        count_rx_bad[i] += int'(rx_bad[i]);
        count_discard[i] += int'(discard[i]);
        count_drop_limit[i] += int'(drop_limit[i]);
      end
      count_collision += int'(collision);
      count_no_buffer += int'(no_buffer);
    end
  end

  // first cells name the frame a copy belongs to
  always @(posedge clk) begin
    for (int l = 0; l < 3; l++) begin
      if (rst_n && fs_valid[l] && lane_current[l] != null) begin
        lane_writing[l] = lane_current[l];
        if (fs_stored[l]) begin
          cell_owner[fs_cell[l]] = lane_current[l];
        end else begin
          lane_current[l].truncated = 1'b1;
        end
      end
      if (rst_n && fe_valid[l] && fe_trunc[l] && lane_writing[l] != null) begin
        lane_writing[l].truncated = 1'b1;
      end
    end
  end

  // engine results, one per cycle in order of due time
  typedef struct {
    int due;
    int lane;
    int op;
    bit ring_fwd;
    bit icopy_pending;
    bit deliver;
    bit to_rings;
    int seq;
    bit collide;
    bit discard;
  } result_t;

  result_t results [$];

  task automatic schedule(result_t r);
    results.push_back(r);
  endtask

  initial begin
    res_valid = 1'b0;
    res_lane = '0;
    res_op = '0;
    res_ring_fwd = 1'b0;
    res_icopy_pending = 1'b0;
    res_deliver_i = 1'b0;
    res_to_rings = 1'b0;
    res_seq = '0;
    res_collision = 1'b0;
    res_discard = 1'b0;
    forever begin
      @(posedge clk);
      #1;
      res_valid = 1'b0;
      for (int i = 0; i < results.size(); i++) begin
        if (results[i].due <= cycle) begin
          res_valid = 1'b1;
          res_lane = 2'(results[i].lane);
          res_op = 3'(results[i].op);
          res_ring_fwd = results[i].ring_fwd;
          res_icopy_pending = results[i].icopy_pending;
          res_deliver_i = results[i].deliver;
          res_to_rings = results[i].to_rings;
          res_seq = 16'(results[i].seq);
          res_collision = results[i].collide;
          res_discard = results[i].discard;
          results.delete(i);
          break;
        end
      end
    end
  end

  // parser lanes
  int lane_gap_percent = 75;

  task automatic send_frame(int lane, frame_t f);
    int halfwords;
    bit accepted;
    int check_due;
    result_t r;

    halfwords = (f.length + 1) / 2;
    lane_current[lane] = f;
    check_due = 0;
    for (int h = 0; h < halfwords; h++) begin
      while ($urandom_range(99) < lane_gap_percent) begin
        hw_valid[lane] = 1'b0;
        @(posedge clk);
        #1;
      end
      hw_valid[lane] = 1'b1;
      hw_first[lane] = (h == 0);
      hw_last[lane] = (h == halfwords - 1);
      hw_onebyte[lane] = (h == halfwords - 1) && (f.length % 2 == 1);
      hw_bad[lane] = (h == halfwords - 1) && f.bad;
      hw_data[lane] = {(2 * h + 1 < f.length) ? f.data[2 * h + 1] : 8'h00, f.data[2 * h]};
      fr_class[lane] = 2'(f.kind);
      fr_seq[lane] = 16'(f.seq);
      accepted = 1'b0;
      while (!accepted) begin
        @(negedge clk);
        accepted = hw_ready[lane];
        @(posedge clk);
        #1;
      end
      if (lane != 2 && f.kind == CLASS_HSR && h == 8) begin
        r.due = cycle + f.check_delay;
        r.lane = lane;
        r.op = OP_CHECK;
        r.ring_fwd = f.ring_fwd;
        r.icopy_pending = f.icopy_pending;
        r.deliver = 1'b0;
        r.to_rings = 1'b0;
        r.seq = f.seq;
        r.collide = f.collide;
        r.discard = !f.ring_fwd && !f.collide;
        check_due = r.due;
        schedule(r);
      end
    end
    hw_valid[lane] = 1'b0;
    hw_first[lane] = 1'b0;
    hw_last[lane] = 1'b0;
    r.due = ((cycle + f.final_delay) > check_due) ? cycle + f.final_delay : check_due + 1;
    r.lane = lane;
    r.seq = f.seq;
    r.collide = f.collide;
    r.ring_fwd = f.ring_fwd;
    r.icopy_pending = 1'b0;
    r.deliver = f.deliver;
    r.to_rings = f.deliver;
    r.discard = 1'b0;
    if (lane == 2) begin
      r.op = OP_COMMIT_I;
      schedule(r);
    end else if (f.kind == CLASS_HSR) begin
      r.op = OP_COMMIT;
      schedule(r);
    end else if (f.kind == CLASS_PRP) begin
      r.op = OP_CHECK_COMMIT;
      r.discard = !f.ring_fwd && !f.bad && !f.collide;
      schedule(r);
    end
  endtask

  initial begin
    for (int l = 0; l < 3; l++) begin
      hw_valid[l] = 1'b0;
      hw_data[l] = '0;
      hw_last[l] = 1'b0;
      hw_onebyte[l] = 1'b0;
      hw_bad[l] = 1'b0;
      hw_first[l] = 1'b0;
      fr_class[l] = '0;
      fr_seq[l] = '0;
    end
  end

  for (genvar lane = 0; lane < 3; lane++) begin : g_driver
    initial begin
      wait (rst_n);
      forever begin
        frame_t f;
        f = null;
        for (int i = 0; i < waiting.size(); i++) begin
          if (waiting[i].lane == lane) begin
            f = waiting[i];
            waiting.delete(i);
            break;
          end
        end
        if (f == null) begin
          @(posedge clk);
          #1;
        end else begin
          send_frame(lane, f);
        end
      end
    end
  end

  // frame generation
  int next_id = 0;
  int long_percent = 20;
  int bad_percent = 10;
  int check_delay_max = 12;

  function automatic frame_t make_frame(int lane, int kind);
    frame_t f;
    int other;

    f = new();
    f.id = next_id;
    next_id++;
    f.lane = lane;
    f.kind = (lane == 2 && kind == CLASS_HSR) ? CLASS_PLAIN : kind;
    if ($urandom_range(99) < long_percent) begin
      f.length = $urandom_range(1536, 200);
    end else begin
      f.length = $urandom_range(130, 60);
    end
    if ($urandom_range(9) == 0) begin
      f.length = $urandom_range(40, 18);
    end
    f.bad = ($urandom_range(99) < bad_percent);
    f.seq = $urandom_range(65535);
    f.data = new[f.length];
    for (int i = 0; i < f.length; i++) begin
      f.data[i] = 8'($urandom_range(255));
    end
    f.collide = ($urandom_range(19) == 0);
    f.ring_fwd = !f.collide && ($urandom_range(4) != 0);
    f.icopy_pending = !f.collide && ($urandom_range(2) != 0);
    f.deliver = !f.bad && !f.collide && ($urandom_range(1) == 0);
    f.check_delay = $urandom_range(check_delay_max, 3);
    f.final_delay = $urandom_range(8, 3);
    other = (lane == 0) ? 1 : 0;
    for (int p = 0; p < 3; p++) begin
      f.wanted[p] = 1'b0;
    end
    if (lane == 2) begin
      f.deliver = !f.bad && !f.collide && ($urandom_range(9) != 0);
      f.wanted[0] = f.deliver;
      f.wanted[1] = f.deliver;
    end else if (f.kind == CLASS_HSR) begin
      f.wanted[other] = f.ring_fwd;
      f.wanted[2] = f.icopy_pending && f.deliver;
    end else if (f.kind == CLASS_PRP) begin
      f.ring_fwd = f.ring_fwd && !f.bad;
      f.wanted[other] = f.ring_fwd;
      f.wanted[2] = f.deliver;
    end else begin
      f.wanted[2] = !f.bad;
    end
    frames.push_back(f);
    return f;
  endfunction

  function automatic int expected_kind(frame_t f, int port);
    if (f.lane == 2) begin
      return KIND_INSERT;
    end
    if (port == 2 && f.kind == CLASS_HSR) begin
      return KIND_STRIP;
    end
    return KIND_FORWARD;
  endfunction

  // egress ports
  int take_percent [3];
  int abort_percent = 0;
  int abort_last = 48;
  bit egress_hold [3];
  int last_taken [3][3];

  task automatic read_word(int port, int cell_index, int word, output logic [31:0] data);
    bit granted;
    rd_valid[port] = 1'b1;
    rd_bank[port] = 2'(word % 4);
    rd_addr[port] = {8'(cell_index), 1'(word / 4)};
    granted = 1'b0;
    while (!granted) begin
      @(negedge clk);
      granted = rd_ready[port];
      @(posedge clk);
      #1;
    end
    rd_valid[port] = 1'b0;
    @(posedge clk);
    @(negedge clk);
    if (!rd_data_valid[word % 4] || rd_owner[word % 4] != 2'(port)) begin
      error($sformatf("port %0d read of bank %0d not returned to it", port, word % 4));
    end
    data = rd_data[word % 4];
    @(posedge clk);
    #1;
  endtask

  task automatic read_link(int port, int cell_index, output logic [31:0] data);
    bit granted;
    lk_valid[port] = 1'b1;
    lk_cell[port] = 8'(cell_index);
    granted = 1'b0;
    while (!granted) begin
      @(negedge clk);
      granted = lk_ready[port];
      @(posedge clk);
      #1;
    end
    lk_valid[port] = 1'b0;
    @(posedge clk);
    @(negedge clk);
    if (!lk_data_valid || lk_owner != 2'(port)) begin
      error($sformatf("port %0d link read not returned to it", port));
    end
    data = lk_data;
    @(posedge clk);
    #1;
  endtask

  task automatic finish_cell(int port, int cell_index);
    bit granted;
    cell_done_valid[port] = 1'b1;
    cell_done_cell[port] = 8'(cell_index);
    granted = 1'b0;
    while (!granted) begin
      @(negedge clk);
      granted = cell_done_ready[port];
      @(posedge clk);
      #1;
    end
    cell_done_valid[port] = 1'b0;
  endtask

  task automatic finish_copy(int port, bit abort, int cell_index, int done);
    bit granted;
    end_valid[port] = 1'b1;
    end_abort[port] = abort;
    end_cell[port] = 8'(cell_index);
    end_done_cells[port] = 6'(done);
    granted = 1'b0;
    while (!granted) begin
      @(negedge clk);
      granted = end_ready[port];
      @(posedge clk);
      #1;
    end
    end_valid[port] = 1'b0;
    end_abort[port] = 1'b0;
  endtask

  task automatic serve_copy(int port);
    frame_t f;
    int lane;
    int cell_index;
    int first;
    int abort_at;
    int words;
    int length;
    bit last;
    bit err;
    logic [31:0] data;
    logic [31:0] link;
    bit link_read;
    int word;
    int done;

    @(negedge clk);
    if (!head_valid[port] || egress_hold[port]) begin
      @(posedge clk);
      #1;
      return;
    end
    lane = int'(head_lane[port]);
    first = int'(head_first_cell[port]);
    f = cell_owner[first];
    take[port] = 1'b1;
    @(posedge clk);
    #1;
    take[port] = 1'b0;
    if (f == null) begin
      error($sformatf("port %0d head names unknown first cell_index %0d", port, first));
      return;
    end
    if (f.lane != lane) begin
      error($sformatf("port %0d head lane %0d, frame %0d came on lane %0d", port, lane, f.id, f.lane));
    end
    if (int'(head_kind[port]) != expected_kind(f, port)) begin
      error($sformatf("port %0d frame %0d kind %0d", port, f.id, head_kind[port]));
    end
    if (f.lane == 2 && (int'(head_seq[port]) != f.seq || int'(head_length[port]) != f.length)) begin
      error($sformatf("port %0d frame %0d seq %0h length %0d", port, f.id, head_seq[port], head_length[port]));
    end
    if (f.id <= last_taken[lane][port]) begin
      error($sformatf("port %0d frame %0d of lane %0d out of order", port, f.id, lane));
    end
    last_taken[lane][port] = f.id;
    f.taken[port]++;

    abort_at = ($urandom_range(99) < abort_percent) ? $urandom_range(abort_last) : 1000;
    cell_index = first;
    length = 0;
    last = 1'b0;
    err = 1'b0;
    done = 0;
    for (int k = 0; k < 48 && !last; k++) begin
      if (k == abort_at) begin
        f.aborted[port]++;
        finish_copy(port, 1'b1, cell_index, k);
        return;
      end
      link_read = 1'b0;
      words = 8;
      word = 0;
      while (word < words || !link_read) begin
        @(negedge clk);
        if (!link_read && (svc_complete[port] || int'(prog_hw[lane]) >= 16 * (k + 1))) begin
          @(posedge clk);
          #1;
          read_link(port, cell_index, link);
          link_read = 1'b1;
          if (link[30]) begin
            words = (int'(link[29:24]) + 3) / 4;
          end
        end else if (word < words && (svc_complete[port] || 16 * k + 2 * word < int'(prog_hw[lane]))) begin
          @(posedge clk);
          #1;
          read_word(port, cell_index, word, data);
          for (int j = 0; j < 4; j++) begin
            if (32 * k + 4 * word + j < f.length && !f.truncated
                && data[8 * j +: 8] != f.data[32 * k + 4 * word + j]) begin
              error($sformatf("port %0d frame %0d byte %0d is %02h, sent %02h", port, f.id,
                              32 * k + 4 * word + j, data[8 * j +: 8], f.data[32 * k + 4 * word + j]));
            end
          end
          word++;
        end else begin
          @(posedge clk);
          #1;
        end
        if ($urandom_range(99) < 20) begin
          @(posedge clk);
          #1;
        end
      end
      last = link[30];
      err = link[31];
      length = 32 * k + int'(link[29:24]);
      finish_cell(port, cell_index);
      done++;
      cell_index = int'(link[7:0]);
    end
    if (!f.truncated && length != f.length) begin
      error($sformatf("port %0d frame %0d read %0d bytes, sent %0d", port, f.id, length, f.length));
    end
    if (err != (f.bad || f.truncated)) begin
      error($sformatf("port %0d frame %0d error flag %0d", port, f.id, err));
    end
    finish_copy(port, 1'b0, cell_index, done);
    f.completed[port]++;
  endtask

  for (genvar port = 0; port < 3; port++) begin : g_egress
    initial begin
      take[port] = 1'b0;
      rd_valid[port] = 1'b0;
      rd_bank[port] = '0;
      rd_addr[port] = '0;
      lk_valid[port] = 1'b0;
      lk_cell[port] = '0;
      cell_done_valid[port] = 1'b0;
      cell_done_cell[port] = '0;
      end_valid[port] = 1'b0;
      end_abort[port] = 1'b0;
      end_cell[port] = '0;
      end_done_cells[port] = '0;
      wait (rst_n);
      forever begin
        if ($urandom_range(99) < take_percent[port]) begin
          serve_copy(port);
        end else begin
          @(posedge clk);
          #1;
        end
      end
    end
  end

  // release walk queue bound
  int walk_peak = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (int'(u_queue.job_count) > 16) begin
        error($sformatf("release walk holds %0d jobs", u_queue.job_count));
      end
      if (int'(u_queue.job_count) > walk_peak) begin
        walk_peak = int'(u_queue.job_count);
      end
    end
  end

  // checks after the traffic has drained
  task automatic drain(int limit_cycles);
    int quiet;
    quiet = 0;
    for (int i = 0; i < limit_cycles && quiet < 200; i++) begin
      @(posedge clk);
      #1;
      if (waiting.size() == 0 && results.size() == 0 && !writer_busy && !queue_busy && !hw_valid[0] && !hw_valid[1]
          && !hw_valid[2]) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (quiet < 200) begin
      error("traffic did not drain");
    end
  endtask

  task automatic check_free();
    if (free_cells != 9'd256) begin
      error($sformatf("%0d free cells after drain", free_cells));
    end
    if (free_descs != 7'd64) begin
      error($sformatf("%0d free descriptors after drain", free_descs));
    end
  endtask

  task automatic check_copies(bit exact, int first_id);
    int expected_total [3];
    int seen_total [3];
    int missing;
    int truncated;
    missing = 0;
    truncated = 0;
    for (int p = 0; p < 3; p++) begin
      expected_total[p] = 0;
      seen_total[p] = 0;
    end
    // A copy that finds no free descriptor is dropped and counted with the truncated frames,
    // and one count can stand for both copies of a frame.
    foreach (frames[i]) begin
      if (frames[i].id >= first_id) begin
        truncated += int'(frames[i].truncated);
      end
    end
    foreach (frames[i]) begin
      if (frames[i].id >= first_id) begin
        for (int p = 0; p < 3; p++) begin
          if (frames[i].taken[p] > 1 || (frames[i].taken[p] == 1 && !frames[i].wanted[p])) begin
            error($sformatf("frame %0d lane %0d kind %0d sent %0d times to port %0d, expected %0d",
                            frames[i].id, frames[i].lane, frames[i].kind, frames[i].taken[p], p,
                            frames[i].wanted[p]));
          end
          if (exact && !frames[i].truncated && frames[i].wanted[p] && frames[i].taken[p] != 1) begin
            missing++;
            if (missing > 2 * (count_no_buffer - truncated)) begin
              error($sformatf("frame %0d lane %0d kind %0d not sent to port %0d",
                              frames[i].id, frames[i].lane, frames[i].kind, p));
            end
          end
          if (frames[i].taken[p] != frames[i].completed[p] + frames[i].aborted[p]) begin
            error($sformatf("frame %0d copy to port %0d taken but not finished", frames[i].id, p));
          end
          expected_total[p] += int'(frames[i].wanted[p]);
          seen_total[p] += frames[i].taken[p];
        end
      end
    end
    for (int p = 0; p < 3; p++) begin
      $display("port %0d: %0d copies expected, %0d sent", p, expected_total[p], seen_total[p]);
    end
    if (missing != 0) begin
      $display("port all: %0d copies dropped for no descriptor", missing);
    end
  endtask

  task automatic clear_counts();
    for (int i = 0; i < 3; i++) begin
      count_rx_frames[i] = 0;
      count_rx_bad[i] = 0;
      count_discard[i] = 0;
      count_drop_limit[i] = 0;
    end
    count_collision = 0;
    count_no_buffer = 0;
  endtask

  task automatic finish_test(string name, int errors_before);
    if (errors == errors_before) begin
      passed++;
      $display("pass: %s", name);
    end else begin
      failed++;
      $display("fail: %s", name);
    end
  endtask

  task automatic send_random(int count, int kind_mix);
    frame_t f;
    int lane;
    int kind;
    for (int i = 0; i < count; i++) begin
      lane = $urandom_range(2);
      kind = (kind_mix >= 0) ? kind_mix : $urandom_range(2);
      f = make_frame(lane, kind);
      waiting.push_back(f);
    end
  endtask

  task automatic default_settings();
    for (int p = 0; p < 3; p++) begin
      desc_limit[p] = 6'd63;
      cell_limit[p] = 8'd255;
      take_percent[p] = 50;
      egress_hold[p] = 1'b0;
    end
    abort_percent = 0;
    abort_last = 48;
    bad_percent = 10;
    long_percent = 20;
    check_delay_max = 12;
    lane_gap_percent = 75;
  endtask

  initial begin
    int errors_before;
    int first_id;
    int good [3];
    int bad [3];

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int l = 0; l < 3; l++) begin
      for (int p = 0; p < 3; p++) begin
        last_taken[l][p] = -1;
      end
    end
    default_settings();
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    #1;

    // reset state
    errors_before = errors;
    check_free();
    finish_test("idle after reset", errors_before);

    // one frame of each class on each lane
    errors_before = errors;
    first_id = next_id;
    clear_counts();
    bad_percent = 0;
    for (int l = 0; l < 3; l++) begin
      for (int k = 0; k < 3; k++) begin
        waiting.push_back(make_frame(l, k));
      end
    end
    drain(200000);
    check_copies(1'b1, first_id);
    check_free();
    finish_test("each class on each lane", errors_before);

    // random mix with bad frames and late checks
    errors_before = errors;
    first_id = next_id;
    clear_counts();
    default_settings();
    check_delay_max = 80;
    send_random(300, -1);
    drain(2000000);
    check_copies(1'b1, first_id);
    check_free();
    for (int l = 0; l < 3; l++) begin
      good[l] = 0;
      bad[l] = 0;
    end
    foreach (frames[i]) begin
      if (frames[i].id >= first_id) begin
        good[frames[i].lane] += int'(!frames[i].bad);
        bad[frames[i].lane] += int'(frames[i].bad);
      end
    end
    for (int l = 0; l < 3; l++) begin
      if (count_rx_frames[l] != good[l] || count_rx_bad[l] != bad[l]) begin
        error($sformatf("lane %0d counted %0d good and %0d bad, sent %0d and %0d", l,
                        count_rx_frames[l], count_rx_bad[l], good[l], bad[l]));
      end
    end
    finish_test("random mix", errors_before);

    // copies aborted by the egress
    errors_before = errors;
    first_id = next_id;
    clear_counts();
    default_settings();
    abort_percent = 30;
    take_percent[0] = 100;
    take_percent[1] = 100;
    take_percent[2] = 100;
    lane_gap_percent = 50;
    send_random(200, -1);
    drain(2000000);
    check_copies(1'b1, first_id);
    check_free();
    finish_test("egress aborts", errors_before);

    // copies aborted while their frame is still being written
    // Early aborts of long cut-through copies meet the writer leaving a cell in the same cycle.
    errors_before = errors;
    first_id = next_id;
    clear_counts();
    default_settings();
    abort_percent = 100;
    abort_last = 3;
    long_percent = 100;
    bad_percent = 0;
    lane_gap_percent = 0;
    check_delay_max = 3;
    for (int p = 0; p < 3; p++) begin
      take_percent[p] = 100;
    end
    send_random(120, CLASS_HSR);
    drain(4000000);
    check_copies(1'b1, first_id);
    check_free();
    finish_test("early aborts", errors_before);

    // interlink port held, limits drop copies at link time
    errors_before = errors;
    first_id = next_id;
    clear_counts();
    default_settings();
    desc_limit[2] = 6'd3;
    cell_limit[2] = 8'd12;
    egress_hold[2] = 1'b1;
    send_random(150, -1);
    repeat (30000) @(posedge clk);
    #1;
    egress_hold[2] = 1'b0;
    drain(2000000);
    check_copies(1'b0, first_id);
    check_free();
    begin
      int expected_i;
      int sent_i;
      expected_i = 0;
      sent_i = 0;
      foreach (frames[i]) begin
        if (frames[i].id >= first_id) begin
          expected_i += int'(frames[i].wanted[2]);
          sent_i += frames[i].taken[2];
        end
      end
      if (count_drop_limit[2] == 0) begin
        error("no copy dropped at the interlink limits");
      end
      if (sent_i + count_drop_limit[2] < expected_i) begin
        error($sformatf("interlink: %0d sent and %0d dropped of %0d", sent_i, count_drop_limit[2], expected_i));
      end
    end
    finish_test("list limits", errors_before);

    // all ports held until the buffer runs out
    errors_before = errors;
    first_id = next_id;
    clear_counts();
    default_settings();
    long_percent = 100;
    bad_percent = 0;
    for (int p = 0; p < 3; p++) begin
      egress_hold[p] = 1'b1;
    end
    send_random(24, -1);
    repeat (40000) @(posedge clk);
    #1;
    for (int p = 0; p < 3; p++) begin
      egress_hold[p] = 1'b0;
    end
    drain(4000000);
    check_copies(1'b1, first_id);
    check_free();
    if (count_no_buffer == 0) begin
      error("buffer never ran out");
    end
    finish_test("buffer exhaustion", errors_before);

    // release walk stalled while copies keep dying
    // The walk's link reads are held off, so jobs pile up and new frames must wait for room.
    errors_before = errors;
    first_id = next_id;
    clear_counts();
    default_settings();
    abort_percent = 60;
    abort_last = 3;
    lane_gap_percent = 0;
    check_delay_max = 3;
    walk_peak = 0;
    for (int p = 0; p < 3; p++) begin
      take_percent[p] = 100;
    end
    force walk_lk_ready = 1'b0;
    send_random(120, -1);
    repeat (20000) @(posedge clk);
    #1;
    release walk_lk_ready;
    drain(4000000);
    check_copies(1'b1, first_id);
    check_free();
    if (walk_peak < 8) begin
      error($sformatf("release walk queue peaked at %0d jobs", walk_peak));
    end else begin
      $display("release walk queue peaked at %0d jobs", walk_peak);
    end
    finish_test("walk stalled", errors_before);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #500ms;
    $display("error: time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
