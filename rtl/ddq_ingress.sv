module ddq_ingress #(
  parameter int FIFO_DEPTH = 32
) (
  input  logic        clk_rx,
  input  logic        test_mode,
  input  logic        rst_rx_sync_n,
  input  logic        core_in_reset_rx,
  input  logic [15:0] rx_tdata,
  input  logic [1:0]  rx_tkeep,
  input  logic        rx_tvalid,
  input  logic        rx_tlast,
  input  logic        rx_tuser,

  input  logic        clk_free,
  input  logic        gclk,
  input  logic        rst_core_sync_n,
  input  logic        rx_in_reset,
  input  logic        table_ready,

  output logic        out_valid,
  output logic [15:0] out_data,
  output logic        out_last,
  output logic        out_bad,
  output logic        out_onebyte,
  output logic        out_abort,
  input  logic        out_ready,

  output logic        frame_open,
  output logic        fifo_not_empty,
  output logic        wake,
  output logic        ingress_drop,
  output logic        ingress_timeout
);

  localparam int CW = $clog2(FIFO_DEPTH) + 1;
  localparam int TIMEOUT = 64;

  logic          push;
  logic [18:0]   push_word;
  logic [CW-1:0] fifo_free;
  logic          pop;
  logic [18:0]   head_word;
  logic          fifo_empty;
  logic          core_ready;

  // receive side
  logic        word_valid;
  logic [15:0] word_data;
  logic        word_last;
  logic        word_bad;
  logic        word_onebyte;
  logic        sampled;
  logic        aligned;
  logic        mid_frame;
  logic        storing;
  logic        discarding;
  logic        drop_toggle;
  logic        ready_rx;

  // register the port so that its input budget is spent on the wire alone
  always_ff @(posedge clk_rx or negedge rst_rx_sync_n) begin
    if (!rst_rx_sync_n) begin
      word_valid <= 1'b0;
      word_data <= '0;
      word_last <= 1'b0;
      word_bad <= 1'b0;
      word_onebyte <= 1'b0;
    end else begin
      word_valid <= rx_tvalid;
      word_data <= rx_tdata;
      word_last <= rx_tvalid && rx_tlast;
      word_bad <= rx_tvalid && rx_tlast && rx_tuser;
      word_onebyte <= rx_tvalid && rx_tlast && (rx_tkeep == 2'b01);
    end
  end

  ddq_sync #(
    .WIDTH(1)
  ) u_ready_sync (
    .clk(clk_rx),
    .rst_n(rst_rx_sync_n),
    .d(core_ready),
    .q(ready_rx)
  );

  logic frame_start;
  logic start_ok;
  logic room_ok;

  assign frame_start = word_valid && !mid_frame && aligned;
  assign start_ok = ready_rx && !core_in_reset_rx && (fifo_free >= CW'(2));
  assign room_ok = (fifo_free >= CW'(2)) || word_last;

  always_comb begin
    push = 1'b0;
    push_word = {word_onebyte, word_bad, word_last, word_data};
    if (core_in_reset_rx) begin
      push = 1'b0;
    end else if (frame_start) begin
      push = start_ok;
    end else if (word_valid && storing) begin
      push = 1'b1;
      // an abort word is stored as bad without last, which no received word can be, so that the core side can
      // tell it from a received last word with tuser and data 0
      if (!room_ok) begin
        push_word = {1'b0, 1'b1, 1'b0, 16'h0000};
      end
    end
  end

  // frames are taken only after an idle cycle or a last word has been sampled, because the port's reset can end in
  // the middle of a frame on the wire
  always_ff @(posedge clk_rx or negedge rst_rx_sync_n) begin
    if (!rst_rx_sync_n) begin
      sampled <= 1'b0;
      aligned <= 1'b0;
      mid_frame <= 1'b0;
      storing <= 1'b0;
      discarding <= 1'b0;
      drop_toggle <= 1'b0;
    end else begin
      sampled <= 1'b1;
      if (sampled && (!word_valid || word_last)) begin
        aligned <= 1'b1;
      end
      if (word_valid) begin
        mid_frame <= !word_last;
      end

      if (core_in_reset_rx) begin
        storing <= 1'b0;
        discarding <= word_valid ? !word_last : (storing || discarding);
        drop_toggle <= 1'b0;
      end else if (frame_start) begin
        storing <= start_ok && !word_last;
        discarding <= !start_ok && !word_last;
        if (!start_ok) begin
          drop_toggle <= !drop_toggle;
        end
      end else if (word_valid && storing) begin
        if (word_last) begin
          storing <= 1'b0;
        end else if (!room_ok) begin
          storing <= 1'b0;
          discarding <= 1'b1;
          drop_toggle <= !drop_toggle;
        end
      end else if (word_valid && discarding && word_last) begin
        discarding <= 1'b0;
      end
    end
  end

  ddq_async_fifo #(
    .WIDTH(19),
    .DEPTH(FIFO_DEPTH)
  ) u_fifo (
    .wr_clk(clk_rx),
    .wr_rst_n(rst_rx_sync_n),
    .wr_clear(core_in_reset_rx),
    .wr_push(push),
    .wr_data(push_word),
    .test_mode(test_mode),
    .wr_full(),
    .wr_free(fifo_free),
    .rd_clk(gclk),
    .rd_free_clk(clk_free),
    .rd_rst_n(rst_core_sync_n),
    .rd_clear(rx_in_reset),
    .rd_pop(pop),
    .rd_data(head_word),
    .rd_empty(fifo_empty),
    .rd_level(),
    .rd_tail()
  );

  // core side, ungated part
  logic drop_sync;
  logic drop_seen;

  always_ff @(posedge clk_free or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= table_ready && !rx_in_reset;
    end
  end

  ddq_sync #(
    .WIDTH(1)
  ) u_drop_sync (
    .clk(clk_free),
    .rst_n(rst_core_sync_n),
    .d(drop_toggle),
    .q(drop_sync)
  );

  assign fifo_not_empty = !fifo_empty;
  assign wake = !fifo_empty || (drop_sync != drop_seen) || rx_in_reset;

  // core side, region clock
  logic       open;
  logic       abort_pending;
  logic       flushing;
  logic [6:0] idle_cycles;
  logic       head_last;

  assign head_last = head_word[16] || head_word[17];

  always_comb begin
    out_valid = 1'b0;
    out_data = head_word[15:0];
    out_last = head_last;
    out_bad = head_word[17];
    out_onebyte = head_word[18];
    out_abort = head_word[17] && !head_word[16];
    pop = 1'b0;
    if (abort_pending) begin
      out_valid = 1'b1;
      out_data = '0;
      out_last = 1'b1;
      out_bad = 1'b1;
      out_onebyte = 1'b0;
      out_abort = 1'b1;
    end else if (flushing) begin
      pop = !fifo_empty;
    end else if (!rx_in_reset) begin
      out_valid = !fifo_empty;
      pop = !fifo_empty && out_ready;
    end
  end

  always_ff @(posedge gclk or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      open <= 1'b0;
      abort_pending <= 1'b0;
      flushing <= 1'b0;
      idle_cycles <= '0;
      drop_seen <= 1'b0;
      ingress_drop <= 1'b0;
      ingress_timeout <= 1'b0;
    end else begin
      ingress_timeout <= 1'b0;

      // drop count from the receive side
      if (rx_in_reset) begin
        drop_seen <= 1'b0;
        ingress_drop <= 1'b0;
      end else begin
        drop_seen <= drop_sync;
        ingress_drop <= (drop_sync != drop_seen);
      end

      // frame state
      if (abort_pending) begin
        if (out_ready) begin
          abort_pending <= 1'b0;
          open <= 1'b0;
        end
      end else if (rx_in_reset) begin
        abort_pending <= open;
        flushing <= 1'b0;
      end else if (flushing) begin
        if (pop && head_last) begin
          flushing <= 1'b0;
        end
      end else if (pop) begin
        open <= !head_last;
      end

      // timeout of an open frame
      if (!open || abort_pending || !fifo_empty || rx_in_reset) begin
        idle_cycles <= '0;
      end else if (idle_cycles == 7'(TIMEOUT - 1)) begin
        idle_cycles <= '0;
        abort_pending <= 1'b1;
        flushing <= 1'b1;
        ingress_timeout <= 1'b1;
      end else begin
        idle_cycles <= idle_cycles + 1'b1;
      end
    end
  end

  assign frame_open = open || abort_pending || flushing;

endmodule
