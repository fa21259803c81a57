module async_fifo_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int COUNT = 5;
  localparam int CHECKS = 11;

  int passed_by_depth [COUNT];
  int failed_by_depth [COUNT];
  bit done_by_depth [COUNT];

  for (genvar g = 0; g < COUNT; g++) begin : g_depth
    localparam int DEPTH = 16 + 8 * g;
    localparam int AW = $clog2(DEPTH);
    localparam int PW = AW + 1;

    logic wr_clk = 1'b0;
    logic rd_clk = 1'b0;
    logic wr_rst_n = 1'b0;
    logic rd_rst_n = 1'b0;
    logic wr_push = 1'b0;
    logic rd_pop = 1'b0;
    logic [18:0] wr_data = '0;
    logic wr_full;
    logic [AW:0] wr_free;
    logic [18:0] rd_data;
    logic rd_empty;
    logic [AW:0] rd_level;
    logic [18:0] rd_tail;

    realtime wr_half = 8.0;
    realtime rd_half = 6.4;
    int push_chance = 50;
    int pop_chance = 50;
    int pushed = 0;
    int popped = 0;
    int wr_cycles = 0;

    // error counts per check
    int order_errors = 0;
    int overflow_errors = 0;
    int phantom_errors = 0;
    int level_errors = 0;
    int wr_gray_errors = 0;
    int rd_gray_errors = 0;
    int wr_wraps = 0;
    int rd_wraps = 0;
    bit wr_seen_codes [1 << PW];
    bit rd_seen_codes [1 << PW];
    logic [PW-1:0] wr_code_before = '0;
    logic [PW-1:0] rd_code_before = '0;
    logic [PW-1:0] wr_pointer_before = '0;
    logic [PW-1:0] rd_pointer_before = '0;

    always #(wr_half) wr_clk = ~wr_clk;
    always #(rd_half) rd_clk = ~rd_clk;

    ddq_async_fifo #(
      .WIDTH(19),
      .DEPTH(DEPTH)
    ) u_dut (
      .test_mode(1'b0),
      .wr_clk(wr_clk),
      .wr_rst_n(wr_rst_n),
      .wr_clear(1'b0),
      .wr_push(wr_push),
      .wr_data(wr_data),
      .wr_full(wr_full),
      .wr_free(wr_free),
      .rd_clk(rd_clk),
      .rd_free_clk(rd_clk),
      .rd_rst_n(rd_rst_n),
      .rd_clear(1'b0),
      .rd_pop(rd_pop),
      .rd_data(rd_data),
      .rd_empty(rd_empty),
      .rd_level(rd_level),
      .rd_tail(rd_tail)
    );

    // writer and its checks
    always @(posedge wr_clk) begin
      wr_cycles = wr_cycles + 1;
      if (wr_rst_n && wr_push && !wr_full) begin
        pushed = pushed + 1;
        if (pushed - popped > DEPTH) begin
          overflow_errors = overflow_errors + 1;
        end
      end
      if (u_dut.wr_code != wr_code_before && $countones(u_dut.wr_code ^ wr_code_before) != 1) begin
        wr_gray_errors = wr_gray_errors + 1;
        $display("depth %0d: write code %b -> %b", DEPTH, wr_code_before, u_dut.wr_code);
      end
      if (u_dut.wr_pointer == '0 && wr_pointer_before == PW'(2 * DEPTH - 1)) begin
        wr_wraps = wr_wraps + 1;
      end
      wr_code_before = u_dut.wr_code;
      wr_pointer_before = u_dut.wr_pointer;
      wr_seen_codes[u_dut.wr_code] = 1'b1;
      wr_push <= ($urandom_range(99) < push_chance);
      wr_data <= 19'(pushed);
    end

    // reader and its checks
    always @(posedge rd_clk) begin
      if (rd_rst_n && !rd_empty && pushed <= popped) begin
        phantom_errors = phantom_errors + 1;
      end
      if (rd_rst_n && int'(rd_level) > pushed - popped) begin
        level_errors = level_errors + 1;
      end
      if (rd_rst_n && rd_pop && !rd_empty) begin
        if (rd_data != 19'(popped)) begin
          order_errors = order_errors + 1;
          if (order_errors < 4) begin
            $display("depth %0d: read %0d, expected %0d", DEPTH, rd_data, 19'(popped));
          end
        end
        popped = popped + 1;
      end
      if (u_dut.rd_code != rd_code_before && $countones(u_dut.rd_code ^ rd_code_before) != 1) begin
        rd_gray_errors = rd_gray_errors + 1;
        $display("depth %0d: read code %b -> %b", DEPTH, rd_code_before, u_dut.rd_code);
      end
      if (u_dut.rd_pointer == '0 && rd_pointer_before == PW'(2 * DEPTH - 1)) begin
        rd_wraps = rd_wraps + 1;
      end
      rd_code_before = u_dut.rd_code;
      rd_pointer_before = u_dut.rd_pointer;
      rd_seen_codes[u_dut.rd_code] = 1'b1;
      rd_pop <= ($urandom_range(99) < pop_chance);
    end

    task automatic wait_wr(input int cycles);
      repeat (cycles) @(posedge wr_clk);
    endtask

    task automatic random_phase();
      wr_half = real'($urandom_range(2000, 20000)) / 1000.0;
      rd_half = real'($urandom_range(2000, 20000)) / 1000.0;
      push_chance = $urandom_range(20, 100);
      pop_chance = $urandom_range(20, 100);
      wait_wr(400);
    endtask

    function automatic void check(input string name, input bit ok);
      if (ok) begin
        passed_by_depth[g] = passed_by_depth[g] + 1;
      end else begin
        failed_by_depth[g] = failed_by_depth[g] + 1;
        $display("FAIL depth %0d: %s", DEPTH, name);
      end
    endfunction

    function automatic int distinct(input bit seen [1 << PW]);
      int total = 0;
      for (int i = 0; i < (1 << PW); i++) begin
        total = total + int'(seen[i]);
      end
      return total;
    endfunction

    initial begin
      bit full_ok;
      bit drained_ok;
      bit free_ok;
      passed_by_depth[g] = 0;
      failed_by_depth[g] = 0;
      #(50.0 + 7.0 * g);
      wr_rst_n = 1'b1;
      #(3.0 * g + 1.0);
      rd_rst_n = 1'b1;

      repeat (6) begin
        random_phase();
      end

      // fill with the reader stopped
      pop_chance = 0;
      push_chance = 100;
      wait_wr(3 * DEPTH + 20);
      repeat (8) @(posedge rd_clk);
      full_ok = (pushed - popped == DEPTH) && wr_full && (wr_free == 0) && (int'(rd_level) == DEPTH);

      // drain with the writer stopped
      push_chance = 0;
      pop_chance = 100;
      wait_wr(2);
      repeat (3 * DEPTH + 20) @(posedge rd_clk);
      wait_wr(8);
      drained_ok = (pushed == popped) && rd_empty && (rd_level == 0);
      free_ok = !wr_full && (int'(wr_free) == DEPTH);

      repeat (6) begin
        random_phase();
      end
      push_chance = 0;
      pop_chance = 100;
      wait_wr(2);
      repeat (3 * DEPTH + 20) @(posedge rd_clk);

      check("order", order_errors == 0);
      check("no write past full", overflow_errors == 0);
      check("no read while empty", phantom_errors == 0);
      check("level within occupancy", level_errors == 0);
      check("full reached at exactly DEPTH words", full_ok);
      check("empty reached with nothing lost", drained_ok && pushed == popped);
      check("free count restored", free_ok);
      check("write code steps change one bit", wr_gray_errors == 0);
      check("read code steps change one bit", rd_gray_errors == 0);
      check("several wraps on both sides", wr_wraps >= 3 && rd_wraps >= 3);
      check("2*DEPTH distinct codes", distinct(wr_seen_codes) == 2 * DEPTH && distinct(rd_seen_codes) == 2 * DEPTH);
      $display("depth %0d: %0d words, %0d write wraps, %0d read wraps", DEPTH, pushed, wr_wraps, rd_wraps);
      done_by_depth[g] = 1'b1;
    end
  end

  initial begin
    int passed;
    int failed;
    wait (done_by_depth.and() == 1'b1);
    passed = 0;
    failed = 0;
    for (int i = 0; i < COUNT; i++) begin
      passed = passed + passed_by_depth[i];
      failed = failed + failed_by_depth[i];
    end
    if (passed + failed != COUNT * CHECKS) begin
      failed = failed + 1;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
