`timescale 1ns/1ps

module power_tb;

  phoebe_ddq_tb bench ();

  string vcd_file = "activity.vcd";
  real settle_ns = 10000.0;
  real window_ns = 16000.0;
  bit window_open = 1'b0;
  realtime window_start;

  // transfers seen inside the window
  int rx_frames[3] = '{0, 0, 0};
  int tx_frames[3] = '{0, 0, 0};
  int rx_words[3] = '{0, 0, 0};
  int tx_words[3] = '{0, 0, 0};
  int cfg_requests = 0;

  always @(posedge bench.clk_rxa)
    if (window_open && bench.rxa_tvalid) begin
      rx_words[0]++;
      if (bench.rxa_tlast)
        rx_frames[0]++;
    end

  always @(posedge bench.clk_rxb)
    if (window_open && bench.rxb_tvalid) begin
      rx_words[1]++;
      if (bench.rxb_tlast)
        rx_frames[1]++;
    end

  always @(posedge bench.clk_tx)
    if (window_open) begin
      if (bench.rxi_tvalid) begin
        rx_words[2]++;
        if (bench.rxi_tlast)
          rx_frames[2]++;
      end
      if (bench.txa_tvalid && bench.txa_tready) begin
        tx_words[0]++;
        if (bench.txa_tlast)
          tx_frames[0]++;
      end
      if (bench.txb_tvalid && bench.txb_tready) begin
        tx_words[1]++;
        if (bench.txb_tlast)
          tx_frames[1]++;
      end
      if (bench.txi_tvalid && bench.txi_tready) begin
        tx_words[2]++;
        if (bench.txi_tlast)
          tx_frames[2]++;
      end
    end

  always @(posedge bench.cfg_req)
    if (window_open)
      cfg_requests++;

  // The workload writes SWEEP_INTERVAL last, just before it queues its frames, so that write starts the
  // settling time in both the loaded and the idle run.
  initial begin
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($value$plusargs("settle_ns=%f", settle_ns));
    void'($value$plusargs("window_ns=%f", window_ns));
    wait (bench.cfg_req && bench.cfg_we && bench.cfg_addr == 8'h02);
    $display("POWER sweep interval written at %0.1f ns", $realtime);
    #(settle_ns);

    window_start = $realtime;
    $dumpfile(vcd_file);
    $dumpvars(0, bench.dut);
    window_open = 1'b1;
    #(window_ns);

    window_open = 1'b0;
    $display("POWER window %0.1f ns to %0.1f ns", window_start, $realtime);
    for (int p = 0; p < 3; p++)
      $display("POWER port %0d rx_frames %0d rx_words %0d tx_frames %0d tx_words %0d", p, rx_frames[p], rx_words[p],
               tx_frames[p], tx_words[p]);
    $display("POWER cfg_requests %0d", cfg_requests);
    $finish;
  end

endmodule
