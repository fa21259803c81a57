module ddq_egress #(
  parameter int PORT = 0,
  parameter int FIFO_DEPTH = 32
) (
  input  logic             clk,
  input  logic             test_mode,
  input  logic             rst_n,
  input  logic             tx_in_reset,

  input  logic             head_valid,
  input  logic [5:0]       head_desc,
  input  logic [7:0]       head_first_cell,
  input  logic [1:0]       head_lane,
  input  logic [1:0]       head_kind,
  input  logic [15:0]      head_seq,
  input  logic [10:0]      head_length,
  input  logic             head_complete,
  output logic             take,
  input  logic             svc_complete,
  output logic             cell_done_valid,
  output logic [7:0]       cell_done_cell,
  input  logic             cell_done_ready,
  output logic             end_valid,
  output logic             end_abort,
  output logic [7:0]       end_cell,
  output logic [5:0]       end_done_cells,
  input  logic             end_ready,

  input  logic [2:0][9:0]  prog_hw,

  output logic             rd_valid,
  output logic [1:0]       rd_bank,
  output logic [8:0]       rd_addr,
  input  logic             rd_ready,
  input  logic [3:0][31:0] rd_data,
  output logic             lk_valid,
  output logic [7:0]       lk_cell,
  input  logic             lk_ready,
  input  logic [31:0]      lk_data,

  output logic             cnt_tx_frames,
  output logic             cnt_tx_abort,
  output logic             busy,

  input  logic             clk_tx,
  input  logic             rst_tx_sync_n,
  input  logic             core_in_reset_tx,
  output logic [15:0]      tx_tdata,
  output logic [1:0]       tx_tkeep,
  output logic             tx_tvalid,
  output logic             tx_tlast,
  output logic             tx_tuser,
  input  logic             tx_tready
);

  localparam logic [1:0] KIND_STRIP = 2'd1;
  localparam logic [1:0] KIND_INSERT = 2'd2;
  localparam int CW = $clog2(FIFO_DEPTH) + 1;
  localparam int QUEUE = 4;

  typedef enum logic [1:0] {
    IDLE,
    ACTIVE,
    FLUSH,
    FINISH
  } state_t;

  state_t state;

  // copy in service
  logic [1:0]  lane;
  logic [1:0]  kind;
  logic [15:0] seq;
  logic [11:0] lsdu;
  logic        complete;
  logic [9:0]  total_hw;
  logic [7:0]  current_cell;
  logic [5:0]  cell_position;
  logic [3:0]  word;
  logic [5:0]  done_cells;
  logic        reads_done;
  logic        aborted;
  logic        final_pushed;
  logic [3:0]  frames_pushed;
  logic        service_pushed;
  logic        service_counted;

  // link entry of the current cell
  logic        link_known;
  logic        link_pending;
  logic [7:0]  link_next;
  logic        link_last;
  logic        link_err;
  logic [3:0]  link_words;
  logic        link_two;
  logic        link_odd;

  // fifo write side
  logic          push;
  logic [18:0]   push_word;
  logic          fifo_full;

  // word queue
  logic [31:0] queue_data [QUEUE];
  logic [9:0]  queue_base [QUEUE];
  logic        queue_two [QUEUE];
  logic        queue_last [QUEUE];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic [1:0]  inflight;
  logic        read_stage1;
  logic        read_stage2;
  logic [1:0]  bank_stage1;
  logic [1:0]  bank_stage2;
  logic [9:0]  base_stage1;
  logic [9:0]  base_stage2;
  logic        two_stage1;
  logic        two_stage2;
  logic        last_stage1;
  logic        last_stage2;
  logic        link_stage1;
  logic        link_stage2;

  // abort from the transmit side
  logic       abort_toggle;
  logic [3:0] abort_frame;
  logic       abort_sync;
  logic       abort_seen;
  logic       abort_request;

  // frames sent whole, reported by the transmit side
  logic       sent_toggle;
  logic       sent_sync;
  logic       sent_q;
  logic       sent_seen;
  logic       sent;
  logic [3:0] unsent;
  logic       tx_in_reset_q;
  logic [3:0] cut;
  logic       late_abort;
  logic       final_push;
  logic       finish_abort;
  logic [4:0] aborts_due;
  logic [4:0] aborts_owed;

  // read issue
  logic [9:0] word_hw;
  logic [9:0] progress;
  logic       cell_left;
  logic       word_allowed;
  logic       link_allowed;
  logic       room;
  logic       read_grant;
  logic       link_grant;
  logic       last_word;

  // writer progress and read limit, registered
  // Progress comes from the far end of the bank row, so it is taken a cycle old, which only holds reads
  // back. The read limit is formed from the next state, so the read request starts from flops.
  logic [2:0][9:0] progress_seen;
  logic [9:0]      limit_next;
  logic [9:0]      read_limit;

  always_comb begin
    if (take) begin
      limit_next = head_complete ? 10'((head_length + 11'd1) >> 1) : prog_hw[head_lane];
    end else if (complete) begin
      limit_next = total_hw;
    end else begin
      limit_next = prog_hw[lane];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      progress_seen <= '0;
      read_limit <= '0;
    end else begin
      progress_seen <= prog_hw;
      read_limit <= (limit_next > 10'd2) ? limit_next - 10'd2 : 10'd0;
    end
  end

  assign progress = progress_seen[lane];
  assign word_hw = {cell_position, word[2:0], 1'b0};
  assign cell_left = complete || (progress > {cell_position + 6'd1, 4'b0000});
  assign room = (3'(queue_count) + 3'(inflight)) < 3'(QUEUE);

  // a word read before its cell's link entry is known must be followed by a written halfword, so it never holds the
  // last halfword of the frame and its flags are final when it is read.
  always_comb begin
    if (link_known) begin
      word_allowed = word < link_words;
    end else begin
      word_allowed = !word[3] && (word_hw < read_limit);
    end
  end

  assign last_word = link_known && link_last && (word + 1'b1 == link_words);
  assign link_allowed = !link_known && !link_pending && cell_left;

  assign rd_valid = (state == ACTIVE) && !aborted && !reads_done && word_allowed && room;
  assign rd_bank = word[1:0];
  assign rd_addr = {current_cell, word[2]};
  assign read_grant = rd_valid && rd_ready;
  assign lk_valid = (state == ACTIVE) && !aborted && link_allowed;
  assign lk_cell = current_cell;
  assign link_grant = lk_valid && lk_ready;

  assign take = (state == IDLE) && head_valid && !tx_in_reset && !cell_done_valid && !end_valid;

  // copy control
  logic move_cell;
  logic end_cell_reads;

  assign move_cell = (state == ACTIVE) && !aborted && link_known && !link_last && (word == link_words) && !cell_done_valid;
  assign end_cell_reads = (state == ACTIVE) && !aborted && !reads_done && link_known && link_last && (word == link_words)
                          && !cell_done_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      lane <= '0;
      kind <= '0;
      seq <= '0;
      lsdu <= '0;
      complete <= 1'b0;
      total_hw <= '0;
      current_cell <= '0;
      cell_position <= '0;
      word <= '0;
      done_cells <= '0;
      reads_done <= 1'b0;
      aborted <= 1'b0;
      link_known <= 1'b0;
      link_pending <= 1'b0;
      link_next <= '0;
      link_last <= 1'b0;
      link_err <= 1'b0;
      link_words <= '0;
      link_two <= 1'b0;
      link_odd <= 1'b0;
      cell_done_valid <= 1'b0;
      cell_done_cell <= '0;
      end_valid <= 1'b0;
      end_abort <= 1'b0;
      end_cell <= '0;
      end_done_cells <= '0;
      cnt_tx_frames <= 1'b0;
      cnt_tx_abort <= 1'b0;
      aborts_owed <= '0;
      service_counted <= 1'b0;
    end else begin
      cnt_tx_frames <= sent;
      cnt_tx_abort <= aborts_due != '0;
      aborts_owed <= (aborts_due != '0) ? aborts_due - 5'd1 : 5'd0;
      complete <= complete || svc_complete;

      // svc_complete rises the cycle after the writer's last leave, while the lane's progress still counts the
      // whole frame. That progress is kept as the length, because the lane may start its next frame a cycle later.
      if (svc_complete && !complete) begin
        total_hw <= prog_hw[lane];
      end

      if (cell_done_valid && cell_done_ready) begin
        cell_done_valid <= 1'b0;
      end

      if (end_valid && end_ready) begin
        end_valid <= 1'b0;
      end

      // link entry returns two cycles after its grant
      if (link_stage2) begin
        link_pending <= 1'b0;
        link_known <= 1'b1;
        link_err <= lk_data[31];
        link_last <= lk_data[30];
        link_next <= lk_data[7:0];
        if (lk_data[30]) begin
          link_words <= 4'((lk_data[29:24] + 6'd3) >> 2);
          link_two <= (lk_data[25:24] == 2'd0) || (lk_data[25:24] == 2'd3);
          link_odd <= lk_data[24];
        end else begin
          link_words <= 4'd8;
          link_two <= 1'b1;
          link_odd <= 1'b0;
        end
      end

      if (link_grant) begin
        link_pending <= 1'b1;
      end

      if (read_grant) begin
        word <= word + 1'b1;
      end

      case (state)
        IDLE: begin
          if (take) begin
            state <= ACTIVE;
            lane <= head_lane;
            kind <= head_kind;
            seq <= head_seq;
            lsdu <= 12'(head_length - 11'd8);
            complete <= head_complete;
            total_hw <= 10'((head_length + 11'd1) >> 1);
            current_cell <= head_first_cell;
            cell_position <= '0;
            word <= '0;
            done_cells <= '0;
            reads_done <= 1'b0;
            aborted <= 1'b0;
            link_known <= 1'b0;
            link_pending <= 1'b0;
          end
        end

        ACTIVE: begin
          // an abort is not counted for a copy whose last word has already been reported sent
          service_counted <= !final_pushed || (unsent != '0);
          if (tx_in_reset || abort_request) begin
            aborted <= 1'b1;
            state <= FLUSH;
          end else if (move_cell) begin
            cell_done_valid <= 1'b1;
            cell_done_cell <= current_cell;
            done_cells <= done_cells + 1'b1;
            current_cell <= link_next;
            cell_position <= cell_position + 1'b1;
            word <= '0;
            link_known <= 1'b0;
          end else if (end_cell_reads) begin
            cell_done_valid <= 1'b1;
            cell_done_cell <= current_cell;
            done_cells <= done_cells + 1'b1;
            reads_done <= 1'b1;
          end else if (reads_done && final_pushed && (queue_count == '0) && (inflight == '0)) begin
            state <= FINISH;
          end
        end

        // wait for reads in flight and the abort marker
        FLUSH: begin
          if (!read_stage1 && !read_stage2 && !link_stage1 && !link_stage2 && (final_pushed || tx_in_reset)) begin
            state <= FINISH;
          end
        end

        default: begin
          if (!cell_done_valid && !end_valid) begin
            end_valid <= 1'b1;
            end_abort <= aborted;
            end_cell <= current_cell;
            end_done_cells <= done_cells;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // read pipeline and word queue
  // Both in-flight counts are formed from flops, so the late grant only selects one.
  logic [1:0] inflight_up;
  logic [1:0] inflight_down;

  assign inflight_up = inflight + 2'd1 - 2'(read_stage2);
  assign inflight_down = inflight - 2'(read_stage2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      link_stage1 <= 1'b0;
      link_stage2 <= 1'b0;
      bank_stage1 <= '0;
      bank_stage2 <= '0;
      base_stage1 <= '0;
      base_stage2 <= '0;
      two_stage1 <= 1'b0;
      two_stage2 <= 1'b0;
      last_stage1 <= 1'b0;
      last_stage2 <= 1'b0;
      inflight <= '0;
    end else begin
      read_stage1 <= read_grant;
      read_stage2 <= read_stage1;
      link_stage1 <= link_grant;
      link_stage2 <= link_stage1;
      bank_stage1 <= rd_bank;
      bank_stage2 <= bank_stage1;
      base_stage1 <= word_hw;
      base_stage2 <= base_stage1;
      two_stage1 <= !last_word || link_two;
      two_stage2 <= two_stage1;
      last_stage1 <= last_word;
      last_stage2 <= last_stage1;
      inflight <= read_grant ? inflight_up : inflight_down;
    end
  end

  logic queue_pop;
  logic capture;

  assign capture = read_stage2 && !aborted;

  always_ff @(posedge clk) begin
    if (capture) begin
      queue_data[queue_tail] <= rd_data[bank_stage2];
      queue_base[queue_tail] <= base_stage2;
      queue_two[queue_tail] <= two_stage2;
      queue_last[queue_tail] <= last_stage2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else if (aborted) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (capture) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + 3'(capture) - 3'(queue_pop);
    end
  end

  // halfword stream with tag insert and strip
  logic        half;
  logic [1:0]  insert_step;
  logic [31:0] head_data;
  logic [9:0]  head_base;
  logic        head_two;
  logic        head_last;
  logic [9:0]  position;
  logic [15:0] halfword;
  logic        final_half;
  logic        tag_ends_frame;
  logic        last_half;
  logic        strip_half;
  logic        queue_ready;
  logic        insert_ready;
  logic        marker;

  assign head_data = queue_data[queue_head];
  assign head_base = queue_base[queue_head];
  assign head_two = queue_two[queue_head];
  assign head_last = queue_last[queue_head];
  assign position = head_base + 10'(half);
  assign halfword = half ? head_data[31:16] : head_data[15:0];
  assign final_half = head_last && (half == head_two);

  // A stripped frame of 9 halfwords ends with its tag, so halfword 5 carries tlast. Only good frames are
  // stripped, so that halfword never needs tuser or a single byte.
  assign tag_ends_frame = (kind == KIND_STRIP) && complete && (total_hw == 10'd9);
  assign last_half = tag_ends_frame ? (position == 10'd5) : final_half;
  assign strip_half = (kind == KIND_STRIP) && (position >= 10'd6) && (position <= 10'd8) && !last_half;
  assign insert_ready = (state == ACTIVE) && !aborted && !fifo_full && !tx_in_reset;
  assign queue_ready = insert_ready && (queue_count != '0);

  // an aborted copy still ends its frame in the fifo so that the transmit side can skip the rest
  assign marker = (state == FLUSH) && !final_pushed && !tx_in_reset && !fifo_full;

  always_comb begin
    push = 1'b0;
    push_word = {3'b000, halfword};
    queue_pop = 1'b0;
    if (marker) begin
      push = 1'b1;
      push_word = {1'b0, 1'b1, 1'b1, 16'h0000};
    end else if (insert_ready && insert_step != 2'd0) begin
      push = 1'b1;
      case (insert_step)
        2'd1: push_word = {3'b000, 16'h2F89};
        2'd2: push_word = {3'b000, lsdu[7:0], 4'b0000, lsdu[11:8]};
        default: push_word = {3'b000, seq[7:0], seq[15:8]};
      endcase
    end else if (queue_ready) begin
      push = !strip_half;
      push_word = {final_half && link_odd, final_half && link_err, last_half, halfword};
      queue_pop = half || !head_two;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half <= 1'b0;
      insert_step <= '0;
      final_pushed <= 1'b0;
      frames_pushed <= '0;
    end else if (tx_in_reset) begin
      half <= 1'b0;
      insert_step <= '0;
      final_pushed <= 1'b0;
      frames_pushed <= '0;
    end else begin
      if (take) begin
        half <= 1'b0;
        insert_step <= '0;
        final_pushed <= 1'b0;
      end else if (marker) begin
        final_pushed <= 1'b1;
        frames_pushed <= frames_pushed + 1'b1;
      end else if (insert_ready && insert_step != 2'd0) begin
        insert_step <= (insert_step == 2'd3) ? 2'd0 : insert_step + 1'b1;
      end else if (queue_ready) begin
        half <= head_two && !half;
        if (kind == KIND_INSERT && position == 10'd5) begin
          insert_step <= 2'd1;
        end
        if (last_half) begin
          final_pushed <= 1'b1;
          frames_pushed <= frames_pushed + 1'b1;
        end
      end
    end
  end

  // abort request from the transmit side
  ddq_sync #(
    .WIDTH(1)
  ) u_abort_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(abort_toggle),
    .q(abort_sync)
  );

  // abort_frame is held from before its toggle is seen, so it is sampled without a synchronizer
  assign abort_request = (abort_sync != abort_seen) && (abort_frame == frames_pushed) && !final_pushed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_seen <= 1'b0;
    end else if (tx_in_reset) begin
      abort_seen <= 1'b0;
    end else begin
      abort_seen <= abort_sync;
    end
  end

  // frames sent whole
  // A copy is counted in TX_FRAMES only once its last word has left the port, because a transmit reset can
  // still cut a copy whose words are all in the fifo. That copy is counted in TX_ABORT when the reset is seen.
  // The extra flop on the toggle lets tx_in_reset arrive first when the reset clears the toggle.
  ddq_sync #(
    .WIDTH(1)
  ) u_sent_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(sent_toggle),
    .q(sent_sync)
  );

  assign sent = (sent_q != sent_seen) && !tx_in_reset;
  // A reset cuts every copy whose last word is in the fifo and not yet sent, but the copy in service is
  // counted by its abort instead. TX_ABORT takes one pulse a cycle, so the counts are owed and paid in turn.
  assign service_pushed = (state == ACTIVE) && final_pushed;
  assign cut = (tx_in_reset && !tx_in_reset_q && unsent > 4'(service_pushed)) ? unsent - 4'(service_pushed) : 4'd0;
  assign finish_abort = (state == FINISH) && !cell_done_valid && !end_valid && aborted && service_counted;
  assign aborts_due = aborts_owed + 5'(cut) + 5'(late_abort) + 5'(finish_abort);
  assign final_push = push && !marker && push_word[16];

  // an underrun can also hit a copy whose last word is already in the fifo, which the core then counts here
  assign late_abort = (abort_sync != abort_seen) && !tx_in_reset && !abort_request && (unsent != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_q <= 1'b0;
      sent_seen <= 1'b0;
      unsent <= '0;
      tx_in_reset_q <= 1'b0;
    end else begin
      sent_q <= sent_sync;
      tx_in_reset_q <= tx_in_reset;
      if (tx_in_reset) begin
        sent_seen <= 1'b0;
        unsent <= '0;
      end else begin
        sent_seen <= sent_q;
        unsent <= unsent + 4'(final_push) - 4'(sent) - 4'(late_abort);
      end
    end
  end

  assign busy = (state != IDLE) || cell_done_valid || end_valid || (unsent != '0) || (aborts_owed != '0);

  // fifo to the transmit clock
  logic [18:0]   tx_head;
  logic          tx_empty;
  logic [CW-1:0] tx_level;
  logic [18:0]   tx_tail;
  logic          tx_pop;

  ddq_async_fifo #(
    .WIDTH(19),
    .DEPTH(FIFO_DEPTH)
  ) u_fifo (
    .wr_clk(clk),
    .wr_rst_n(rst_n),
    .wr_clear(tx_in_reset),
    .wr_push(push),
    .wr_data(push_word),
    .test_mode(test_mode),
    .wr_full(fifo_full),
    .wr_free(),
    .rd_clk(clk_tx),
    .rd_free_clk(clk_tx),
    .rd_rst_n(rst_tx_sync_n),
    .rd_clear(core_in_reset_tx),
    .rd_pop(tx_pop),
    .rd_data(tx_head),
    .rd_empty(tx_empty),
    .rd_level(tx_level),
    .rd_tail(tx_tail)
  );

  // transmit side
  logic       sending;
  logic       skipping;
  logic       end_owed;
  logic [3:0] frames_sent;
  logic       slot_free;
  logic       start;
  logic       tx_whole;

  assign slot_free = !tx_tvalid || tx_tready;
  assign start = (tx_level >= CW'(8)) || ((tx_level != '0) && tx_tail[16]);

  always_comb begin
    tx_pop = 1'b0;
    if (core_in_reset_tx || end_owed) begin
      tx_pop = 1'b0;
    end else if (skipping) begin
      tx_pop = !tx_empty;
    end else if (slot_free && sending) begin
      tx_pop = !tx_empty;
    end else if (slot_free) begin
      tx_pop = start;
    end
  end

  always_ff @(posedge clk_tx or negedge rst_tx_sync_n) begin
    if (!rst_tx_sync_n) begin
      tx_tvalid <= 1'b0;
      tx_tdata <= '0;
      tx_tkeep <= '0;
      tx_tlast <= 1'b0;
      tx_tuser <= 1'b0;
      sending <= 1'b0;
      skipping <= 1'b0;
      end_owed <= 1'b0;
      frames_sent <= '0;
      abort_toggle <= 1'b0;
      abort_frame <= '0;
      sent_toggle <= 1'b0;
      tx_whole <= 1'b0;
    end else begin
      if (tx_tvalid && tx_tready && tx_tlast && tx_whole) begin
        sent_toggle <= !sent_toggle;
      end

      if (slot_free) begin
        tx_tvalid <= 1'b0;
        tx_tdata <= '0;
        tx_tkeep <= '0;
        tx_tlast <= 1'b0;
        tx_tuser <= 1'b0;
        tx_whole <= 1'b0;
      end

      // A core reset clears the fifo under the frame being sent. While tready holds its current word, the end of
      // the frame is owed and given once the slot frees, also after the reset, since an underrun there would skip
      // the next copy. A held last word is not reported sent, because the reset core has no copy to count.
      if (core_in_reset_tx || end_owed) begin
        if (core_in_reset_tx) begin
          skipping <= 1'b0;
          abort_toggle <= 1'b0;
          sent_toggle <= 1'b0;
          frames_sent <= '0;
          tx_whole <= 1'b0;
        end
        if (slot_free && (sending || end_owed)) begin
          tx_tvalid <= 1'b1;
          tx_tkeep <= 2'b11;
          tx_tlast <= 1'b1;
          tx_tuser <= 1'b1;
          sending <= 1'b0;
          end_owed <= 1'b0;
        end else if (sending) begin
          sending <= 1'b0;
          end_owed <= 1'b1;
        end
      end else if (skipping) begin
        if (tx_pop && tx_head[16]) begin
          skipping <= 1'b0;
        end
      end else if (slot_free && (sending || start)) begin
        if (tx_pop) begin
          tx_tvalid <= 1'b1;
          tx_tdata <= tx_head[15:0];
          tx_tkeep <= tx_head[18] ? 2'b01 : 2'b11;
          tx_tlast <= tx_head[16];
          tx_tuser <= tx_head[17];
          tx_whole <= tx_head[16];
          sending <= !tx_head[16];
          if (tx_head[16]) begin
            frames_sent <= frames_sent + 1'b1;
          end
        end else begin
          // underrun ends the frame at once
          tx_tvalid <= 1'b1;
          tx_tkeep <= 2'b11;
          tx_tlast <= 1'b1;
          tx_tuser <= 1'b1;
          sending <= 1'b0;
          skipping <= 1'b1;
          abort_frame <= frames_sent;
          abort_toggle <= !abort_toggle;
          frames_sent <= frames_sent + 1'b1;
        end
      end
    end
  end

endmodule
