module ddq_reset_control (
  input  logic clk_core,
  input  logic clk_rxa,
  input  logic clk_rxb,
  input  logic clk_tx,
  input  logic clk_cfg,
  input  logic rst_core_n,
  input  logic rst_rxa_n,
  input  logic rst_rxb_n,
  input  logic rst_tx_n,
  input  logic rst_cfg_n,
  input  logic test_mode,

  output logic rst_core_sync_n,
  output logic rxa_in_reset,
  output logic rxb_in_reset,
  output logic tx_in_reset,
  output logic cfg_in_reset,

  output logic rst_rxa_sync_n,
  output logic core_in_reset_rxa,
  output logic rst_rxb_sync_n,
  output logic core_in_reset_rxb,
  output logic rst_tx_sync_n,
  output logic core_in_reset_tx,
  output logic rst_cfg_sync_n,
  output logic core_in_reset_cfg
);

  logic [3:0] others_out_of_reset;
  logic       core_out_of_reset_rxa;
  logic       core_out_of_reset_rxb;
  logic       core_out_of_reset_tx;
  logic       core_out_of_reset_cfg;
  logic [1:0] ring_release;
  logic [1:0] ring_open;
  logic [1:0] ring_reply;

  // own resets
  ddq_reset_sync u_core (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(rst_core_sync_n)
  );

  ddq_reset_sync u_rxa (
    .clk(clk_rxa),
    .rst_in_n(rst_rxa_n),
    .test_mode(test_mode),
    .rst_out_n(rst_rxa_sync_n)
  );

  ddq_reset_sync u_rxb (
    .clk(clk_rxb),
    .rst_in_n(rst_rxb_n),
    .test_mode(test_mode),
    .rst_out_n(rst_rxb_sync_n)
  );

  ddq_reset_sync u_tx (
    .clk(clk_tx),
    .rst_in_n(rst_tx_n),
    .test_mode(test_mode),
    .rst_out_n(rst_tx_sync_n)
  );

  ddq_reset_sync u_cfg (
    .clk(clk_cfg),
    .rst_in_n(rst_cfg_n),
    .test_mode(test_mode),
    .rst_out_n(rst_cfg_sync_n)
  );

  // each side synchronizes the other side's out-of-reset level, which the synchronizer clears to 0, so a side
  // leaving its own reset takes the other side as still in reset until it has seen that reset end.
  ddq_sync #(
    .WIDTH(4)
  ) u_core_view (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .d({rst_cfg_sync_n, rst_tx_sync_n, rst_rxb_sync_n, rst_rxa_sync_n}),
    .q(others_out_of_reset)
  );

  assign rxa_in_reset = ~others_out_of_reset[0] || ~ring_open[0];
  assign rxb_in_reset = ~others_out_of_reset[1] || ~ring_open[1];
  assign tx_in_reset = ~others_out_of_reset[2];
  assign cfg_in_reset = ~others_out_of_reset[3];

  // ring lanes after a core reset
  // a ring clock may be stopped through a core reset, so its write side would never see the reset and would keep
  // its old pointer. each ring lane is therefore held in reset on the core side until its write side has answered
  // the core's held release, first as cleared and then as running.
  ddq_sync #(
    .WIDTH(1)
  ) u_rxa_view (
    .clk(clk_rxa),
    .rst_n(rst_rxa_sync_n),
    .d(ring_release[0]),
    .q(core_out_of_reset_rxa)
  );

  ddq_sync #(
    .WIDTH(1)
  ) u_rxb_view (
    .clk(clk_rxb),
    .rst_n(rst_rxb_sync_n),
    .d(ring_release[1]),
    .q(core_out_of_reset_rxb)
  );

  // the reply resets to running, so that only a reply seen after the core reset counts as cleared
  ddq_sync #(
    .WIDTH(2),
    .RESET_VALUE(2'b11)
  ) u_ring_reply (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .d({core_out_of_reset_rxb, core_out_of_reset_rxa}),
    .q(ring_reply)
  );

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      ring_release <= '0;
      ring_open <= '0;
    end else begin
      ring_release <= ring_release | ~ring_reply;
      ring_open <= ring_open | (ring_release & ring_reply);
    end
  end

  ddq_sync #(
    .WIDTH(1)
  ) u_tx_view (
    .clk(clk_tx),
    .rst_n(rst_tx_sync_n),
    .d(rst_core_sync_n),
    .q(core_out_of_reset_tx)
  );

  ddq_sync #(
    .WIDTH(1)
  ) u_cfg_view (
    .clk(clk_cfg),
    .rst_n(rst_cfg_sync_n),
    .d(rst_core_sync_n),
    .q(core_out_of_reset_cfg)
  );

  assign core_in_reset_rxa = ~core_out_of_reset_rxa;
  assign core_in_reset_rxb = ~core_out_of_reset_rxb;
  assign core_in_reset_tx = ~core_out_of_reset_tx;
  assign core_in_reset_cfg = ~core_out_of_reset_cfg;

endmodule
