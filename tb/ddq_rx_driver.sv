`timescale 1ns/1ps

module ddq_rx_driver #(
  parameter int LANE = 0
) (
  input  logic        clk,
  output logic [15:0] tdata,
  output logic [1:0]  tkeep,
  output logic        tvalid,
  output logic        tlast,
  output logic        tuser
);

  import ddq_tb_pkg::*;

  int busy = 0;
  real period_estimate = 16.0;

  initial begin
    tdata = 16'h0;
    tkeep = 2'b00;
    tvalid = 1'b0;
    tlast = 1'b0;
    tuser = 1'b0;
  end

  task automatic idle_word();
    @(posedge clk);
    tdata <= 16'h0;
    tkeep <= 2'b00;
    tvalid <= 1'b0;
    tlast <= 1'b0;
    tuser <= 1'b0;
  endtask

  // one frame and its idle words
  task automatic send(tb_copy c);
    int words;
    words = (c.data.size() + 1) / 2;
    while ($realtime < c.not_before)
      @(posedge clk);
    // an exact start drives the first word on the first edge at or after start_at
    if (c.start_at > 0.0)
      while ($realtime + period_estimate < c.start_at)
        @(posedge clk);
    for (int w = 0; w < words; w++) begin
      bit last;
      bit [7:0] high;
      last = w == words - 1;
      high = 2 * w + 1 < c.data.size() ? c.data[2 * w + 1] : 8'h00;
      @(posedge clk);
      tdata <= {high, c.data[2 * w]};
      tkeep <= (last && c.data.size() % 2 == 1) ? 2'b01 : 2'b11;
      tvalid <= 1'b1;
      tlast <= last;
      tuser <= last && c.bad && !c.oversize;
      if (w == 0) begin
        c.t_first = $realtime;
        // a frame that starts around a reset may be cut or dropped
        if ($realtime < sb.loose_until) begin
          c.loose = 1;
          c.cut_ok = 1;
        end
      end
      if (w == 8)
        sb.at_check(c, $realtime);
      if (last)
        sb.at_end(c, $realtime);
    end
    repeat (c.gap_words)
      idle_word();
  endtask

  always begin
    if (rx_queue[LANE] != null && rx_queue[LANE].size() > 0) begin
      tb_copy c;
      c = rx_queue[LANE].get();
      busy = 1;
      send(c);
      busy = 0;
    end else begin
      idle_word();
    end
  end

endmodule
