`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam int MARK_INTERVAL = 256;
  localparam real HALF_PERIOD = 20.0;

  logic       shift_clock = 1'b0;
  logic       reset_n = 1'b0;
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  int length [CHAINS];
  int invert [CHAINS];
  bit stream [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];

  always #(HALF_PERIOD) shift_clock = ~shift_clock;

  phoebe_ddq dut (
    .clk_core(shift_clock),
    .clk_rxa(shift_clock),
    .clk_rxb(shift_clock),
    .clk_tx(shift_clock),
    .clk_cfg(shift_clock),
    .rst_core_n(reset_n),
    .rst_rxa_n(reset_n),
    .rst_rxb_n(reset_n),
    .rst_tx_n(reset_n),
    .rst_cfg_n(reset_n),
    .rxa_tdata(16'h0),
    .rxa_tkeep(2'b00),
    .rxa_tvalid(1'b0),
    .rxa_tlast(1'b0),
    .rxa_tuser(1'b0),
    .rxb_tdata(16'h0),
    .rxb_tkeep(2'b00),
    .rxb_tvalid(1'b0),
    .rxb_tlast(1'b0),
    .rxb_tuser(1'b0),
    .rxi_tdata(16'h0),
    .rxi_tkeep(2'b00),
    .rxi_tvalid(1'b0),
    .rxi_tlast(1'b0),
    .rxi_tuser(1'b0),
    .txa_tdata(),
    .txa_tkeep(),
    .txa_tvalid(),
    .txa_tlast(),
    .txa_tuser(),
    .txa_tready(1'b0),
    .txb_tdata(),
    .txb_tkeep(),
    .txb_tvalid(),
    .txb_tlast(),
    .txb_tuser(),
    .txb_tready(1'b0),
    .txi_tdata(),
    .txi_tkeep(),
    .txi_tvalid(),
    .txi_tlast(),
    .txi_tuser(),
    .txi_tready(1'b0),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(8'h0),
    .cfg_wdata(32'h0),
    .cfg_ack(),
    .cfg_rdata(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // mismatches against a delay, stopping at the limit
  function automatic int mismatches(int chain, int delay, int first, int last, int limit);
    int count = 0;
    for (int cycle = first; cycle < last; cycle++) begin
      if (cycle - delay < 0) begin
        continue;
      end
      if (observed[chain][cycle] !== (stream[chain][cycle - delay] ^ invert[chain][0])) begin
        count++;
        if (count >= limit) begin
          break;
        end
      end
    end
    return count;
  endfunction

  initial begin
    int longest;
    int pattern_length;
    int cycles;
    int failures;
    int value;
    bit [31:0] state;

    longest = 0;
    failures = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SHIFT FAIL: no traced length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("SHIFT FAIL: no traced inversions for chain %0d", chain);
        $finish;
      end
      invert[chain] = value;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    pattern_length = longest + 64;
    cycles = 2 * pattern_length + longest;
    if (cycles > MAX_CYCLES) begin
      $display("SHIFT FAIL: chains too long for the bench (%0d cycles)", cycles);
      $finish;
    end

    // The second pattern is the complement of the first, so every flop must hold both values.
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 * (chain + 1);
      for (int cycle = 0; cycle < pattern_length; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[chain][cycle] = state[0];
        stream[chain][cycle + pattern_length] = !state[0];
      end
    end

    // reset, then shift mode
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (8) @(negedge shift_clock);
    reset_n = 1'b1;
    repeat (4) @(negedge shift_clock);

    // The marks are flushed at once because the run script times the shift from them.
    $display("shift start, %0d cycles, mark every %0d", cycles, MARK_INTERVAL);
    $fflush;

    // Each bit is driven and the outputs sampled at the falling edge, so the output seen in cycle n
    // holds the bit driven in cycle n - length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = stream[chain][cycle];
      end
      if ((cycle + 1) % MARK_INTERVAL == 0) begin
        $display("shift cycle %0d", cycle + 1);
        $fflush;
      end
    end
    $display("shift end");
    $fflush;

    for (int chain = 0; chain < CHAINS; chain++) begin
      int first_errors;
      int second_errors;
      int found;
      found = -1;
      first_errors = mismatches(chain, length[chain], length[chain], length[chain] + pattern_length, cycles);
      second_errors = mismatches(chain, length[chain], length[chain] + pattern_length, cycles, cycles);
      if (first_errors == 0 && second_errors == 0) begin
        $display("chain %0d: length %0d, %0d bits shifted, pass", chain, length[chain], cycles);
        continue;
      end
      failures++;
      for (int delay = 0; delay <= longest + 64; delay++) begin
        if (mismatches(chain, delay, delay, cycles, 1) == 0) begin
          found = delay;
          break;
        end
      end
      if (found >= 0) begin
        $display("chain %0d: length %0d, fail, the output follows the input %0d cycles late",
                 chain, length[chain], found);
      end else begin
        $display("chain %0d: length %0d, fail, %0d errors in the first pattern and %0d in the second, no delay fits",
                 chain, length[chain], first_errors, second_errors);
      end
    end

    if (failures == 0) begin
      $display("SHIFT PASS");
    end else begin
      $display("SHIFT FAIL: %0d chains", failures);
    end
    $finish;
  end

endmodule
