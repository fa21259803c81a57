`timescale 1ns/1ps

module ddq_tx_monitor #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        armed,
  input  logic [15:0] tdata,
  input  logic [1:0]  tkeep,
  input  logic        tvalid,
  input  logic        tlast,
  input  logic        tuser,
  output logic        tready
);

  import ddq_tb_pkg::*;

  bytes_t frame;
  bit in_frame = 0;
  bit held = 0;
  logic [15:0] held_data = 16'h0;
  logic [1:0] held_keep = 2'b00;
  logic held_last = 1'b0;
  logic held_user = 1'b0;
  int gap = 0;
  realtime first_word = 0;

  initial tready = 1'b1;

  // ready policy
  always @(posedge clk) begin
    case (tx_mode[PORT])
      TX_MAC: tready <= !(gap > 1 || (tvalid && tready && tlast));
      TX_READY: tready <= 1'b1;
      TX_HOLD: tready <= 1'b0;
      default: tready <= ($urandom_range(99) < tx_random_pct);
    endcase
  end

  bit reset_seen = 0;

  always @(posedge clk)
    reset_seen <= !rst_n;

  always @(posedge clk) begin
    if (gap > 0)
      gap <= gap - 1;
    if (armed && rst_n) begin
      if ($isunknown({tdata, tkeep, tvalid, tlast, tuser}))
        fail($sformatf("port %s output unknown", lane_name(PORT)));
      if (!tvalid && (tlast || tuser || tkeep != 2'b00))
        fail($sformatf("port %s tlast, tuser or tkeep set without tvalid", lane_name(PORT)));
      if (in_frame && !tvalid)
        fail($sformatf("port %s dropped tvalid inside a frame after %0d bytes", lane_name(PORT), frame.size()));
      if (held && tvalid && {tdata, tkeep, tlast, tuser} != {held_data, held_keep, held_last, held_user})
        fail($sformatf("port %s changed a word that was not taken", lane_name(PORT)));
      if (tvalid && !tlast && (tuser || tkeep != 2'b11))
        fail($sformatf("port %s tuser or partial tkeep before tlast", lane_name(PORT)));
      if (tvalid && tlast && tkeep == 2'b00)
        fail($sformatf("port %s empty last word", lane_name(PORT)));
      held <= tvalid && !tready;
      held_data <= tdata;
      held_keep <= tkeep;
      held_last <= tlast;
      held_user <= tuser;
      if (tvalid && !in_frame) begin
        in_frame = 1;
        first_word = $realtime;
      end
      if (tvalid && tready) begin
        frame.push_back(tdata[7:0]);
        if (tkeep[1])
          frame.push_back(tdata[15:8]);
        if (sb.measure)
          sb.wire_bytes[PORT] += tkeep[1] ? 2 : 1;
        if (tlast) begin
          sb.observe(PORT, frame, tuser, 1'b0, $realtime, first_word);
          frame.delete();
          in_frame = 0;
          gap <= 12;
        end
      end
      // the 12 cycles after tlast stand for preamble, FCS and gap on the wire
      if (sb.measure && gap > 0 && !(tvalid && tready))
        sb.wire_bytes[PORT] += 2;
      if (sb.measure && (tvalid || gap > 0 || sb.owed(PORT, $realtime)))
        sb.window_cycles[PORT]++;
    end else begin
      // every output is 0 while the transmit side is held in reset, judged from its second edge
      if (armed && reset_seen && {tdata, tkeep, tvalid, tlast, tuser} !== '0)
        fail($sformatf("port %s output not 0 during rst_tx_n", lane_name(PORT)));
      // a reset of the transmit side may cut a frame without tlast
      if (armed && in_frame)
        sb.observe(PORT, frame, 1'b1, 1'b1, $realtime, first_word);
      frame.delete();
      in_frame = 0;
      held <= 1'b0;
    end
  end

endmodule
