module parser_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 3;

  int passed_by_lane [LANES];
  int failed_by_lane [LANES];
  bit done_by_lane [LANES];

  for (genvar g = 0; g < LANES; g++) begin : g_lane
    localparam bit RING = (g != 2);

    typedef struct {
      logic [15:0] data;
      logic        last;
      logic        onebyte;
      logic        bad;
      logic        first;
    } halfword_t;

    typedef struct {
      logic [2:0]  op;
      logic [8:0]  index;
      logic [47:0] sa;
      logic [15:0] seq;
      logic        good;
    } request_t;

    typedef struct {
      logic [1:0]  frame_class;
      logic [15:0] seq;
      logic [10:0] length;
    } info_t;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic enable = 1'b1;
    logic in_valid = 1'b0;
    logic [15:0] in_data = '0;
    logic in_last = 1'b0;
    logic in_bad = 1'b0;
    logic in_onebyte = 1'b0;
    logic in_ready;
    logic hw_valid;
    logic [15:0] hw_data;
    logic hw_last;
    logic hw_onebyte;
    logic hw_bad;
    logic hw_first;
    logic hw_ready = 1'b0;
    logic store_truncated = 1'b0;
    bit truncate_frame = 1'b0;
    logic [1:0] fr_class;
    logic [15:0] fr_seq;
    logic [10:0] fr_length;
    logic req_valid;
    logic req_ready = 1'b0;
    logic [2:0] req_op;
    logic [8:0] req_index;
    logic [47:0] req_sa;
    logic [15:0] req_seq;
    logic req_good;
    logic [1:0] req_lane;
    logic [15:0] il_seq = 16'hFFFE;
    logic il_seq_next;
    logic ingress_drop = 1'b0;
    logic cnt_rx_drop;
    logic busy;

    halfword_t expected_words [$];
    request_t expected_requests [$];
    info_t expected_info [$];
    logic [15:0] model_il_seq = 16'hFFFE;
    int expected_drops = 0;
    int seen_drops = 0;
    int word_errors = 0;
    int request_errors = 0;
    int info_errors = 0;
    int lane_errors = 0;
    int frames_seen = 0;
    int requests_seen = 0;
    int ready_chance = 70;

    always #5 clk = ~clk;

    ddq_parser #(
      .LANE(g)
    ) u_dut (
      .clk(clk),
      .rst_n(rst_n),
      .enable(enable),
      .in_valid(in_valid),
      .in_data(in_data),
      .in_last(in_last),
      .in_bad(in_bad),
      .in_onebyte(in_onebyte),
      .in_ready(in_ready),
      .hw_valid(hw_valid),
      .hw_data(hw_data),
      .hw_last(hw_last),
      .hw_onebyte(hw_onebyte),
      .hw_bad(hw_bad),
      .hw_first(hw_first),
      .hw_ready(hw_ready),
      .store_truncated(store_truncated),
      .fr_class(fr_class),
      .fr_seq(fr_seq),
      .fr_length(fr_length),
      .req_valid(req_valid),
      .req_ready(req_ready),
      .req_op(req_op),
      .req_index(req_index),
      .req_sa(req_sa),
      .req_seq(req_seq),
      .req_good(req_good),
      .req_lane(req_lane),
      .il_seq(il_seq),
      .il_seq_next(il_seq_next),
      .ingress_drop(ingress_drop),
      .cnt_rx_drop(cnt_rx_drop),
      .busy(busy)
    );

    // writer and engine stand-ins
    // every input changes on the falling edge, so the rising edge sees settled handshakes.
    bit word_taken = 1'b0;
    bit advance_il_seq = 1'b0;

    always @(negedge clk) begin
      hw_ready = ($urandom_range(99) < ready_chance);
      req_ready = ($urandom_range(99) < ready_chance);
      store_truncated = truncate_frame;
      if (advance_il_seq) begin
        il_seq = il_seq + 1'b1;
      end
      advance_il_seq = 1'b0;
    end

    always @(posedge clk) begin
      word_taken = in_valid && in_ready;
      // the writer cuts about one frame in eight short for want of a cell
      if (rst_n && hw_valid && hw_ready && hw_first) begin
        truncate_frame = ($urandom_range(7) == 0);
      end
      if (rst_n && hw_valid && hw_ready) begin
        if (expected_words.size() == 0) begin
          word_errors = word_errors + 1;
          $display("lane %0d: unexpected halfword %h", g, hw_data);
        end else begin
          halfword_t want;
          want = expected_words.pop_front();
          if (hw_data != want.data || hw_last != want.last || hw_onebyte != want.onebyte || hw_bad != want.bad || hw_first != want.first) begin
            word_errors = word_errors + 1;
            if (word_errors < 6) begin
              $display("lane %0d: halfword %h l%b o%b b%b f%b, expected %h l%b o%b b%b f%b", g, hw_data, hw_last,
                       hw_onebyte, hw_bad, hw_first, want.data, want.last, want.onebyte, want.bad, want.first);
            end
          end
        end
        if (hw_last) begin
          info_t info;
          frames_seen = frames_seen + 1;
          info = expected_info.pop_front();
          if (fr_class != info.frame_class || fr_length != info.length || (info.frame_class != 2'd0 || !RING) && fr_seq != info.seq) begin
            info_errors = info_errors + 1;
            $display("lane %0d: frame class %0d seq %h length %0d, expected %0d %h %0d", g, fr_class, fr_seq, fr_length,
                     info.frame_class, info.seq, info.length);
          end
        end
      end
      if (rst_n && req_valid && req_ready) begin
        requests_seen = requests_seen + 1;
        if (req_lane != 2'(g)) begin
          lane_errors = lane_errors + 1;
        end
        if (expected_requests.size() == 0) begin
          request_errors = request_errors + 1;
          $display("lane %0d: unexpected request op %0d seq %h", g, req_op, req_seq);
        end else begin
          request_t want;
          want = expected_requests.pop_front();
          // the check is issued before the frame ends, so its good bit means nothing, and a frame the writer cut
          // short ends bad
          if (req_op != want.op || req_seq != want.seq || (req_op != 3'd1 && req_good != (want.good && !store_truncated))
              || req_index != want.index
              || req_sa != want.sa) begin
            request_errors = request_errors + 1;
            $display("lane %0d: request op %0d seq %h good %b index %h, expected op %0d seq %h good %b index %h", g, req_op,
                     req_seq, req_good, req_index, want.op, want.seq, want.good, want.index);
          end
        end
      end
      if (rst_n && il_seq_next) begin
        advance_il_seq = 1'b1;
      end
      if (rst_n && cnt_rx_drop) begin
        seen_drops = seen_drops + 1;
      end
    end

    // reference model of one frame
    function automatic void predict(input byte unsigned bytes [$], input bit tuser, input bit enabled);
      int length;
      int halfwords;
      bit oversize;
      bit good;
      bit hsr;
      bit prp;
      logic [15:0] hsr_seq;
      logic [15:0] trailer_seq;
      logic [11:0] trailer_size;
      logic [47:0] sa;
      logic [8:0] index;
      info_t info;
      request_t request;

      if (!enabled) begin
        expected_drops = expected_drops + 1;
        return;
      end
      length = bytes.size();
      oversize = length > 1536;
      halfwords = oversize ? 768 : (length + 1) / 2;
      good = !tuser && !oversize && length >= 18;
      hsr = RING && length >= 17 && bytes[12] == 8'h89 && bytes[13] == 8'h2F;
      hsr_seq = {bytes[16], (length >= 18) ? bytes[17] : 8'h00};
      sa = {bytes[6], bytes[7], bytes[8], bytes[9], bytes[10], bytes[11]};
      index = sa[8:0] ^ sa[17:9] ^ sa[26:18] ^ sa[35:27] ^ sa[44:36] ^ {6'b0, sa[47:45]};
      prp = 1'b0;
      trailer_seq = '0;
      if (!hsr && !oversize && length >= 18) begin
        trailer_seq = {bytes[length-6], bytes[length-5]};
        trailer_size = {bytes[length-4][3:0], bytes[length-3]};
        prp = bytes[length-2] == 8'h88 && bytes[length-1] == 8'hFB && trailer_size == 12'(length - 14);
      end

      for (int k = 0; k < halfwords; k++) begin
        halfword_t word;
        bit last;
        last = (k == halfwords - 1);
        word.data[7:0] = bytes[2*k];
        word.data[15:8] = (2*k + 1 < length) ? bytes[2*k+1] : 8'h00;
        word.last = last;
        word.onebyte = last && !oversize && (length % 2 == 1);
        word.bad = last && !good;
        word.first = (k == 0);
        expected_words.push_back(word);
      end

      info.length = oversize ? 11'd1536 : 11'(length);
      info.frame_class = hsr ? 2'd1 : (prp ? 2'd2 : 2'd0);
      request.index = index;
      request.sa = sa;
      request.good = good;
      if (hsr) begin
        info.seq = hsr_seq;
        request.op = 3'd1;
        request.seq = hsr_seq;
        expected_requests.push_back(request);
        request.op = 3'd2;
        expected_requests.push_back(request);
      end else if (RING && prp) begin
        info.seq = trailer_seq;
        request.op = 3'd3;
        request.seq = trailer_seq;
        expected_requests.push_back(request);
      end else if (!RING) begin
        info.seq = prp ? trailer_seq : model_il_seq;
        request.op = 3'd4;
        request.seq = info.seq;
        expected_requests.push_back(request);
        if (good && !prp) begin
          model_il_seq = model_il_seq + 1'b1;
        end
      end else begin
        info.seq = '0;
      end
      expected_info.push_back(info);
    endfunction

    task automatic send(input byte unsigned bytes [$], input bit tuser, input bit enabled);
      int length;
      int halfwords;
      length = bytes.size();
      halfwords = (length + 1) / 2;
      predict(bytes, tuser, enabled);
      @(negedge clk);
      enable = enabled;
      for (int k = 0; k < halfwords; k++) begin
        in_valid = 1'b1;
        in_data = {(2*k + 1 < length) ? bytes[2*k+1] : 8'h00, bytes[2*k]};
        in_last = (k == halfwords - 1);
        in_onebyte = (k == halfwords - 1) && (length % 2 == 1);
        in_bad = (k == halfwords - 1) && tuser;
        do begin
          @(negedge clk);
        end while (!word_taken);
        enable = 1'b1;
        if ($urandom_range(99) < 20) begin
          in_valid = 1'b0;
          repeat ($urandom_range(1, 3)) @(negedge clk);
        end
      end
      in_valid = 1'b0;
      in_last = 1'b0;
      in_bad = 1'b0;
      in_onebyte = 1'b0;
    endtask

    // frame builders
    function automatic void header(ref byte unsigned bytes [$], input logic [47:0] sa);
      bytes.delete();
      for (int k = 0; k < 6; k++) begin
        bytes.push_back(8'h01 + 8'(k));
      end
      for (int k = 5; k >= 0; k--) begin
        bytes.push_back(sa[8*k +: 8]);
      end
    endfunction

    function automatic void hsr_frame(ref byte unsigned bytes [$], input logic [47:0] sa, input logic [15:0] seq, input int length);
      header(bytes, sa);
      bytes.push_back(8'h89);
      bytes.push_back(8'h2F);
      bytes.push_back(8'h10 | 8'(12'(length - 14) >> 8));
      bytes.push_back(8'(length - 14));
      bytes.push_back(seq[15:8]);
      bytes.push_back(seq[7:0]);
      while (bytes.size() < length) begin
        bytes.push_back(8'($urandom));
      end
    endfunction

    function automatic void prp_frame(ref byte unsigned bytes [$], input logic [47:0] sa, input logic [15:0] seq, input int length, input int size_error);
      logic [11:0] size;
      header(bytes, sa);
      bytes.push_back(8'h08);
      bytes.push_back(8'h00);
      while (bytes.size() < length - 6) begin
        bytes.push_back(8'($urandom));
      end
      size = 12'(length - 14 + size_error);
      bytes.push_back(seq[15:8]);
      bytes.push_back(seq[7:0]);
      bytes.push_back({4'hA, size[11:8]});
      bytes.push_back(size[7:0]);
      bytes.push_back(8'h88);
      bytes.push_back(8'hFB);
    endfunction

    function automatic void plain_frame(ref byte unsigned bytes [$], input logic [47:0] sa, input int length);
      header(bytes, sa);
      bytes.push_back(8'h08);
      bytes.push_back(8'h00);
      while (bytes.size() < length) begin
        bytes.push_back(8'($urandom));
      end
    endfunction

    function automatic void check(input string name, input bit ok);
      if (ok) begin
        passed_by_lane[g] = passed_by_lane[g] + 1;
      end else begin
        failed_by_lane[g] = failed_by_lane[g] + 1;
        $display("FAIL lane %0d: %s", g, name);
      end
    endfunction

    task automatic settle();
      int wait_cycles;
      wait_cycles = 0;
      while ((busy || in_valid || expected_words.size() != 0 || expected_requests.size() != 0) && wait_cycles < 5000) begin
        @(posedge clk);
        wait_cycles = wait_cycles + 1;
      end
      repeat (4) @(posedge clk);
    endtask

    task automatic case_check(input string name);
      settle();
      if (word_errors != 0 || request_errors != 0 || info_errors != 0 || lane_errors != 0 || expected_words.size() != 0
          || expected_requests.size() != 0 || expected_info.size() != 0) begin
        $display("lane %0d: %s: errors %0d %0d %0d %0d, left %0d %0d %0d", g, name, word_errors, request_errors, info_errors,
                 lane_errors, expected_words.size(), expected_requests.size(), expected_info.size());
      end
      check(name, word_errors == 0 && request_errors == 0 && info_errors == 0 && lane_errors == 0
            && expected_words.size() == 0 && expected_requests.size() == 0 && expected_info.size() == 0);
      word_errors = 0;
      request_errors = 0;
      info_errors = 0;
      lane_errors = 0;
      expected_words.delete();
      expected_requests.delete();
      expected_info.delete();
    endtask

    initial begin
      byte unsigned bytes [$];
      logic [47:0] sa;
      passed_by_lane[g] = 0;
      failed_by_lane[g] = 0;
      repeat (3) @(negedge clk);
      rst_n = 1'b1;
      repeat (2) @(negedge clk);

      sa = 48'h0015_12AB_CDEF;
      hsr_frame(bytes, sa, 16'h1234, 60);
      send(bytes, 1'b0, 1'b1);
      case_check("hsr tag, even length");
      hsr_frame(bytes, sa, 16'hBEEF, 61);
      send(bytes, 1'b0, 1'b1);
      case_check("hsr tag, odd length");
      hsr_frame(bytes, sa, 16'h0007, 70);
      send(bytes, 1'b1, 1'b1);
      case_check("hsr tag, bad frame");
      hsr_frame(bytes, sa, 16'h4242, 18);
      send(bytes, 1'b0, 1'b1);
      case_check("hsr tag, sequence word last");
      prp_frame(bytes, 48'hA0B0_C0D0_E0F0, 16'h5678, 64, 0);
      send(bytes, 1'b0, 1'b1);
      case_check("prp trailer, even alignment");
      prp_frame(bytes, 48'hA0B0_C0D0_E0F1, 16'h9ABC, 65, 0);
      send(bytes, 1'b0, 1'b1);
      case_check("prp trailer, odd alignment");
      prp_frame(bytes, 48'hA0B0_C0D0_E0F2, 16'h1111, 64, 2);
      send(bytes, 1'b0, 1'b1);
      case_check("prp trailer, wrong size");
      prp_frame(bytes, 48'hA0B0_C0D0_E0F3, 16'h2222, 1536, 0);
      send(bytes, 1'b0, 1'b1);
      case_check("prp trailer, maximum length");
      plain_frame(bytes, 48'h0000_0000_0001, 60);
      send(bytes, 1'b0, 1'b1);
      case_check("plain frame");
      plain_frame(bytes, 48'h0000_0000_0002, 17);
      send(bytes, 1'b0, 1'b1);
      case_check("short frame, 17 bytes");
      plain_frame(bytes, 48'h0000_0000_0003, 14);
      send(bytes, 1'b0, 1'b1);
      case_check("short frame, 14 bytes");
      hsr_frame(bytes, sa, 16'h3333, 17);
      send(bytes, 1'b0, 1'b1);
      case_check("short hsr frame, 17 bytes");
      hsr_frame(bytes, sa, 16'h7777, 1600);
      send(bytes, 1'b0, 1'b1);
      case_check("oversize hsr frame");
      plain_frame(bytes, 48'h0000_0000_0004, 1537);
      send(bytes, 1'b0, 1'b1);
      case_check("oversize by one byte");
      hsr_frame(bytes, sa, 16'h8888, 1536);
      send(bytes, 1'b0, 1'b1);
      case_check("hsr frame, maximum length");
      plain_frame(bytes, 48'h0000_0000_0005, 60);
      send(bytes, 1'b0, 1'b0);
      plain_frame(bytes, 48'h0000_0000_0006, 61);
      send(bytes, 1'b0, 1'b1);
      case_check("disabled lane drops the frame");

      // interlink numbering across the wrap
      for (int k = 0; k < 4; k++) begin
        plain_frame(bytes, 48'h0000_0000_0010 + 48'(k), 60 + k);
        send(bytes, k == 2, 1'b1);
      end
      case_check("interlink numbering");

      // back to back with random kinds
      ready_chance = 50;
      for (int k = 0; k < 60; k++) begin
        int kind;
        int length;
        kind = $urandom_range(0, 2);
        length = $urandom_range(18, 200);
        sa = {16'h0200, 32'($urandom)};
        if (kind == 0) begin
          hsr_frame(bytes, sa, 16'($urandom), length);
        end else if (kind == 1) begin
          prp_frame(bytes, sa, 16'($urandom), length, 0);
        end else begin
          plain_frame(bytes, sa, length);
        end
        send(bytes, $urandom_range(0, 9) == 0, $urandom_range(0, 9) != 0);
        if ($urandom_range(0, 3) == 0) begin
          @(negedge clk);
          ingress_drop = 1'b1;
          expected_drops = expected_drops + 1;
          @(negedge clk);
          ingress_drop = 1'b0;
        end
      end
      case_check("random frames back to back");

      // a disabled frame and an ingress drop in the same cycle
      plain_frame(bytes, 48'h0000_0000_0020, 30);
      fork
        send(bytes, 1'b0, 1'b0);
        begin
          @(negedge clk);
          ingress_drop = 1'b1;
          expected_drops = expected_drops + 1;
          @(negedge clk);
          ingress_drop = 1'b0;
        end
      join
      settle();
      check("receive drops counted", seen_drops == expected_drops);
      check("interlink number advanced", !RING ? il_seq == model_il_seq : il_seq == 16'hFFFE);
      $display("lane %0d: %0d frames, %0d requests, %0d drops", g, frames_seen, requests_seen, seen_drops);
      done_by_lane[g] = 1'b1;
    end
  end

  initial begin
    int passed;
    int failed;
    wait (done_by_lane.and() == 1'b1);
    passed = 0;
    failed = 0;
    for (int i = 0; i < LANES; i++) begin
      passed = passed + passed_by_lane[i];
      failed = failed + failed_by_lane[i];
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
