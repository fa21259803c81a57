module ddq_parser #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  input  logic        in_valid,
  input  logic [15:0] in_data,
  input  logic        in_last,
  input  logic        in_bad,
  input  logic        in_onebyte,
  input  logic        in_abort,
  output logic        in_ready,

  output logic        hw_valid,
  output logic [15:0] hw_data,
  output logic        hw_last,
  output logic        hw_onebyte,
  output logic        hw_bad,
  output logic        hw_first,
  input  logic        hw_ready,
  input  logic        store_truncated,
  output logic [1:0]  fr_class,
  output logic [15:0] fr_seq,
  output logic [10:0] fr_length,

  output logic        req_valid,
  input  logic        req_ready,
  output logic [2:0]  req_op,
  output logic [8:0]  req_index,
  output logic [47:0] req_sa,
  output logic [15:0] req_seq,
  output logic        req_good,
  output logic [1:0]  req_lane,

  input  logic [15:0] il_seq,
  output logic        il_seq_next,
  input  logic        ingress_drop,
  output logic        cnt_rx_drop,
  output logic        busy
);

  localparam logic [2:0] OP_CHECK = 3'd1;
  localparam logic [2:0] OP_COMMIT = 3'd2;
  localparam logic [2:0] OP_CHECK_COMMIT = 3'd3;
  localparam logic [2:0] OP_COMMIT_I = 3'd4;
  localparam logic [1:0] CLASS_PLAIN = 2'd0;
  localparam logic [1:0] CLASS_HSR = 2'd1;
  localparam logic [1:0] CLASS_PRP = 2'd2;
  localparam logic [9:0] LAST_POSITION = 10'd767;
  localparam bit RING = (LANE != 2);

  logic [9:0]  position;
  logic        skipping;
  logic [47:0] sa;
  logic [8:0]  index;
  logic        tag_seen;
  logic        hsr;
  logic [15:0] seq;
  logic [15:0] history1;
  logic [15:0] history2;
  logic [7:0]  history3;
  logic        end_wait;
  logic        end_due;
  logic [2:0]  end_op;
  logic        end_good;
  logic        request_good;
  logic [1:0]  drops_pending;

  // incoming word
  logic first;
  logic take;
  logic disabled_start;
  logic will_skip;
  logic oversize;
  logic last_now;
  logic check_now;
  logic needs_request;
  logic request_busy;
  logic stall;

  assign first = (position == '0) && !skipping;
  assign disabled_start = first && !enable;
  assign will_skip = skipping || disabled_start;
  assign oversize = (position == LAST_POSITION) && !in_last;
  assign last_now = in_last || oversize;
  assign check_now = RING && (position == 10'd8) && tag_seen && !in_abort;
  assign needs_request = first || last_now || check_now;
  assign request_busy = req_valid || end_wait || end_due;
  assign stall = request_busy && needs_request;
  assign in_ready = !stall && (will_skip || !hw_valid || hw_ready);
  assign take = in_valid && in_ready;

  // frame end
  logic [10:0] length;
  logic        short_frame;
  logic        good;
  logic        suffix_ok;
  logic [11:0] trailer_size;
  logic [15:0] trailer_seq;
  logic        prp;
  logic        hsr_now;

  assign length = oversize ? 11'd1536 : {position, 1'b0} + (in_onebyte ? 11'd1 : 11'd2);
  assign short_frame = length < 11'd18;
  assign good = !in_bad && !oversize && !short_frame;
  assign hsr_now = hsr || check_now;

  // the trailer may start on an odd byte
  always_comb begin
    if (in_onebyte) begin
      suffix_ok = (in_data[7:0] == 8'hFB) && (history1[15:8] == 8'h88);
      trailer_size = {history2[11:8], history1[7:0]};
      trailer_seq = {history3, history2[7:0]};
    end else begin
      suffix_ok = (in_data == 16'hFB88);
      trailer_size = {history1[3:0], history1[15:8]};
      trailer_seq = {history2[7:0], history2[15:8]};
    end
  end

  assign prp = suffix_ok && !oversize && !short_frame && !hsr_now && (trailer_size == 12'(length - 11'd14));

  // frame tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      skipping <= 1'b0;
      sa <= '0;
      index <= '0;
      tag_seen <= 1'b0;
      hsr <= 1'b0;
      history1 <= '0;
      history2 <= '0;
      history3 <= '0;
    end else if (take) begin
      if (will_skip) begin
        skipping <= !in_last;
        position <= '0;
      end else begin
        position <= last_now ? '0 : position + 1'b1;
        skipping <= oversize;
        history1 <= in_data;
        history2 <= history1;
        history3 <= history2[15:8];
        if (position == 10'd3) begin
          sa[47:32] <= {in_data[7:0], in_data[15:8]};
        end
        if (position == 10'd4) begin
          sa[31:16] <= {in_data[7:0], in_data[15:8]};
        end
        if (position == 10'd5) begin
          sa[15:0] <= {in_data[7:0], in_data[15:8]};
        end
        if (position == 10'd6) begin
          tag_seen <= RING && (in_data == 16'h2F89) && !in_abort;
          index <= sa[8:0] ^ sa[17:9] ^ sa[26:18] ^ sa[35:27] ^ sa[44:36] ^ {6'b0, sa[47:45]};
        end
        if (first) begin
          tag_seen <= 1'b0;
          hsr <= 1'b0;
        end else if (last_now) begin
          hsr <= 1'b0;
        end else if (check_now) begin
          hsr <= 1'b1;
        end
      end
    end
  end

  // halfword stream to the writer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hw_valid <= 1'b0;
      hw_data <= '0;
      hw_last <= 1'b0;
      hw_onebyte <= 1'b0;
      hw_bad <= 1'b0;
      hw_first <= 1'b0;
      fr_class <= CLASS_PLAIN;
      fr_length <= '0;
    end else begin
      if (hw_valid && hw_ready) begin
        hw_valid <= 1'b0;
      end
      if (take && !will_skip) begin
        hw_valid <= 1'b1;
        hw_data <= in_data;
        hw_last <= last_now;
        hw_onebyte <= in_last && in_onebyte;
        hw_bad <= last_now && !good;
        hw_first <= first;
        if (last_now) begin
          fr_class <= hsr_now ? CLASS_HSR : (prp ? CLASS_PRP : CLASS_PLAIN);
          fr_length <= length;
        end
      end
    end
  end

  // engine requests
  assign req_sa = sa;
  assign req_index = index;
  assign req_seq = seq;
  assign req_lane = 2'(LANE);
  assign fr_seq = seq;

  // the frame-end request waits until the writer has taken the last halfword, and goes as bad if the writer cut
  // the frame short for want of a cell, because such a frame must mark no number
  logic end_taken;
  logic end_issue;

  assign end_taken = end_wait && hw_valid && hw_ready && hw_last;
  assign end_issue = (end_taken || end_due) && (!req_valid || req_ready);
  assign req_good = request_good && !(req_op != OP_CHECK && store_truncated);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_op <= OP_CHECK;
      request_good <= 1'b0;
      seq <= '0;
      end_wait <= 1'b0;
      end_due <= 1'b0;
      end_op <= OP_COMMIT;
      end_good <= 1'b0;
      il_seq_next <= 1'b0;
    end else begin
      il_seq_next <= 1'b0;

      if (req_valid && req_ready) begin
        req_valid <= 1'b0;
      end

      // sequence word
      if (take && !will_skip && check_now) begin
        seq <= {in_data[7:0], in_data[15:8]};
        req_valid <= 1'b1;
        req_op <= OP_CHECK;
        request_good <= good;
      end

      // frame end
      if (take && !will_skip && last_now) begin
        if (RING && hsr_now) begin
          end_wait <= 1'b1;
          end_op <= OP_COMMIT;
          end_good <= good;
        end else if (RING && prp) begin
          seq <= trailer_seq;
          end_wait <= 1'b1;
          end_op <= OP_CHECK_COMMIT;
          end_good <= good;
        end else if (!RING) begin
          seq <= prp ? trailer_seq : il_seq;
          end_wait <= 1'b1;
          end_op <= OP_COMMIT_I;
          end_good <= good;
          il_seq_next <= good && !prp;
        end
      end

      if (end_issue) begin
        end_wait <= 1'b0;
        end_due <= 1'b0;
        req_valid <= 1'b1;
        req_op <= end_op;
        request_good <= end_good;
      end else if (end_taken) begin
        end_wait <= 1'b0;
        end_due <= 1'b1;
      end
    end
  end

  // receive drop count
  // a disabled lane and the ingress can both report a drop in one cycle, so the second is held over.
  logic parser_drop;

  assign parser_drop = take && disabled_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops_pending <= '0;
      cnt_rx_drop <= 1'b0;
    end else begin
      cnt_rx_drop <= parser_drop || ingress_drop || (drops_pending != '0);
      drops_pending <= drops_pending + 2'(parser_drop) + 2'(ingress_drop) - 2'(parser_drop || ingress_drop || (drops_pending != '0));
    end
  end

  assign busy = hw_valid || req_valid || end_wait || end_due || (position != '0) || skipping || (drops_pending != '0) || cnt_rx_drop;

endmodule
