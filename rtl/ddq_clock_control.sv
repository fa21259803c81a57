module ddq_clock_control (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       test_mode,

  input  logic [2:0] ingress_wake,
  input  logic [2:0] frame_open,
  input  logic [2:0] parser_busy,
  input  logic       seq_busy,
  input  logic       seq_frame_busy,
  input  logic       writer_busy,
  input  logic       buffer_busy,
  input  logic       queue_busy,
  input  logic [2:0] egress_busy,
  input  logic       register_busy,
  input  logic       wake_sweep,
  input  logic       clear_done,

  output logic       clk_free,
  output logic       gclk_ingress,
  output logic       gclk_seq,
  output logic       gclk_buffer,
  output logic       gclk_queue,
  output logic       gclk_egress
);

  logic any_busy;
  logic seq_wanted;

  assign clk_free = clk_core;

  // the ageing sweep keeps only the sequence table awake, so an idle block clocks one region
  assign any_busy = (|ingress_wake) | (|frame_open) | (|parser_busy) | seq_frame_busy | writer_busy | buffer_busy |
                    queue_busy | (|egress_busy) | register_busy;

  // the sequence table also runs for the sweep and the clear
  assign seq_wanted = any_busy | seq_busy | wake_sweep | !clear_done;

  // every region has its own enable flop and idle count, placed beside its gate, so the keep attributes stop
  // synthesis from merging the identical ones.
  (* keep *) logic       enable_ingress_q;
  (* keep *) logic [2:0] idle_ingress_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      enable_ingress_q <= 1'b1;
      idle_ingress_q <= '0;
    end else if (any_busy) begin
      enable_ingress_q <= 1'b1;
      idle_ingress_q <= '0;
    end else if (enable_ingress_q) begin
      idle_ingress_q <= idle_ingress_q + 3'd1;
      if (idle_ingress_q == 3'd7) begin
        enable_ingress_q <= 1'b0;
      end
    end
  end

  (* keep *) logic       enable_seq_q;
  (* keep *) logic [2:0] idle_seq_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      enable_seq_q <= 1'b1;
      idle_seq_q <= '0;
    end else if (seq_wanted) begin
      enable_seq_q <= 1'b1;
      idle_seq_q <= '0;
    end else if (enable_seq_q) begin
      idle_seq_q <= idle_seq_q + 3'd1;
      if (idle_seq_q == 3'd7) begin
        enable_seq_q <= 1'b0;
      end
    end
  end

  (* keep *) logic       enable_buffer_q;
  (* keep *) logic [2:0] idle_buffer_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      enable_buffer_q <= 1'b1;
      idle_buffer_q <= '0;
    end else if (any_busy) begin
      enable_buffer_q <= 1'b1;
      idle_buffer_q <= '0;
    end else if (enable_buffer_q) begin
      idle_buffer_q <= idle_buffer_q + 3'd1;
      if (idle_buffer_q == 3'd7) begin
        enable_buffer_q <= 1'b0;
      end
    end
  end

  (* keep *) logic       enable_queue_q;
  (* keep *) logic [2:0] idle_queue_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      enable_queue_q <= 1'b1;
      idle_queue_q <= '0;
    end else if (any_busy) begin
      enable_queue_q <= 1'b1;
      idle_queue_q <= '0;
    end else if (enable_queue_q) begin
      idle_queue_q <= idle_queue_q + 3'd1;
      if (idle_queue_q == 3'd7) begin
        enable_queue_q <= 1'b0;
      end
    end
  end

  (* keep *) logic       enable_egress_q;
  (* keep *) logic [2:0] idle_egress_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      enable_egress_q <= 1'b1;
      idle_egress_q <= '0;
    end else if (any_busy) begin
      enable_egress_q <= 1'b1;
      idle_egress_q <= '0;
    end else if (enable_egress_q) begin
      idle_egress_q <= idle_egress_q + 3'd1;
      if (idle_egress_q == 3'd7) begin
        enable_egress_q <= 1'b0;
      end
    end
  end

  // regional gates
  ddq_clock_gate u_gate_ingress (
    .clk(clk_core),
    .enable(enable_ingress_q),
    .test_enable(test_mode),
    .gclk(gclk_ingress)
  );

  ddq_clock_gate u_gate_seq (
    .clk(clk_core),
    .enable(enable_seq_q),
    .test_enable(test_mode),
    .gclk(gclk_seq)
  );

  ddq_clock_gate u_gate_buffer (
    .clk(clk_core),
    .enable(enable_buffer_q),
    .test_enable(test_mode),
    .gclk(gclk_buffer)
  );

  ddq_clock_gate u_gate_queue (
    .clk(clk_core),
    .enable(enable_queue_q),
    .test_enable(test_mode),
    .gclk(gclk_queue)
  );

  ddq_clock_gate u_gate_egress (
    .clk(clk_core),
    .enable(enable_egress_q),
    .test_enable(test_mode),
    .gclk(gclk_egress)
  );

endmodule
