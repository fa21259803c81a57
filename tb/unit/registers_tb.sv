`timescale 1ns/1ps

module registers_tb;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_rx = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic test_mode = 1'b0;

  always #6.4 clk_core = ~clk_core;
  always #20 clk_cfg = ~clk_cfg;
  always #8 clk_rx = ~clk_rx;

  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  logic        rx_frames [3] = '{default: 1'b0};
  logic        rx_timeout [3] = '{default: 1'b0};
  logic        idle [3] = '{default: 1'b0};
  logic        il_seq_next = 1'b0;

  logic        rst_core_sync_n;
  logic        rst_cfg_sync_n;
  logic        cfg_in_reset;
  logic        core_in_reset_cfg;
  logic        req_toggle;
  logic        req_write;
  logic [7:0]  req_address;
  logic [31:0] req_data;
  logic        ack_toggle;
  logic [31:0] ack_data;
  logic        register_busy;
  logic [2:0]  accept;
  logic [15:0] sweep_interval;
  logic [2:0]  max_age;
  logic [5:0]  desc_limit [3];
  logic [7:0]  cell_limit [3];
  logic [15:0] il_seq;

  ddq_reset_control u_reset (
    .clk_core(clk_core),
    .clk_rxa(clk_rx),
    .clk_rxb(clk_rx),
    .clk_tx(clk_rx),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_rxa_n(1'b1),
    .rst_rxb_n(1'b1),
    .rst_tx_n(1'b1),
    .rst_cfg_n(rst_cfg_n),
    .test_mode(test_mode),
    .rst_core_sync_n(rst_core_sync_n),
    .rxa_in_reset(),
    .rxb_in_reset(),
    .tx_in_reset(),
    .cfg_in_reset(cfg_in_reset),
    .rst_rxa_sync_n(),
    .core_in_reset_rxa(),
    .rst_rxb_sync_n(),
    .core_in_reset_rxb(),
    .rst_tx_sync_n(),
    .core_in_reset_tx(),
    .rst_cfg_sync_n(rst_cfg_sync_n),
    .core_in_reset_cfg(core_in_reset_cfg)
  );

  ddq_cfg_port u_cfg_port (
    .clk_cfg(clk_cfg),
    .rst_n(rst_cfg_sync_n),
    .core_in_reset(core_in_reset_cfg),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_address(req_address),
    .req_data(req_data),
    .ack_toggle(ack_toggle),
    .ack_data(ack_data)
  );

  ddq_registers u_registers (
    .clk_free(clk_core),
    .rst_n(rst_core_sync_n),
    .test_mode(test_mode),
    .cfg_in_reset(cfg_in_reset),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_address(req_address),
    .req_data(req_data),
    .ack_toggle(ack_toggle),
    .ack_data(ack_data),
    .busy(register_busy),
    .accept(accept),
    .sweep_interval(sweep_interval),
    .max_age(max_age),
    .desc_limit(desc_limit),
    .cell_limit(cell_limit),
    .il_seq(il_seq),
    .il_seq_next(il_seq_next),
    .clear_done(1'b1),
    .free_cells(9'd256),
    .free_descs(7'd64),
    .rx_frames(rx_frames),
    .rx_bad(idle),
    .rx_drop(idle),
    .discard(idle),
    .tx_frames(idle),
    .drop_limit(idle),
    .collision(1'b0),
    .no_buffer(1'b0),
    .rx_timeout(rx_timeout),
    .tx_abort(idle)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // four-phase access as the processor does it
  task automatic access(input bit we, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int cycles;
    @(posedge clk_cfg);
    #2;
    check(!cfg_ack, $sformatf("ack low before request to %02h", addr));
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    cycles = 0;
    while (!cfg_ack && cycles < 400) begin
      @(posedge clk_cfg);
      #2;
      cycles++;
    end
    check(cfg_ack, $sformatf("ack for access to %02h", addr));
    rdata = cfg_rdata;
    if (we) begin
      check(cfg_rdata == 32'd0, $sformatf("read data 0 on write to %02h", addr));
    end
    cfg_req = 1'b0;
    cycles = 0;
    while (cfg_ack && cycles < 400) begin
      @(posedge clk_cfg);
      #2;
      cycles++;
    end
    check(!cfg_ack, $sformatf("ack falls after access to %02h", addr));
    check(cfg_rdata == 32'd0, "read data cleared with ack");
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused);
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    access(1'b0, addr, 32'd0, value);
    check(value == expected, $sformatf("%s: read %02h gave %08h, expected %08h", what, addr, value, expected));
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #1;
  endtask

  // one event pulse in each of the next count core cycles
  task automatic pulse_rx_frames(input int lane, input int count);
    repeat (count) begin
      @(posedge clk_core);
      #1;
      rx_frames[lane] = 1'b1;
      @(posedge clk_core);
      #1;
      rx_frames[lane] = 1'b0;
    end
  endtask

  // raise the given events in the core cycle of the next register write, or in the cycle before it, which
  // is the pulse whose registered increment reaches the counter together with the write
  task automatic events_at_write(input logic [2:0] frames, input logic [2:0] timeouts, input logic il_next,
                                 input bit early = 1'b0);
    do begin
      @(posedge clk_core);
      #1;
    end while (early ? !(u_registers.select_load && u_registers.req_write) : !u_registers.write);
    for (int lane = 0; lane < 3; lane++) begin
      rx_frames[lane] = frames[lane];
      rx_timeout[lane] = timeouts[lane];
    end
    il_seq_next = il_next;
    @(posedge clk_core);
    #1;
    rx_frames = '{default: 1'b0};
    rx_timeout = '{default: 1'b0};
    il_seq_next = 1'b0;
  endtask

  // reset values and map
  task automatic test_map;
    expect_reg(8'h00, 32'h5044_4451, "id");
    expect_reg(8'h01, 32'h0000_0007, "control reset");
    expect_reg(8'h02, 32'h0000_0400, "sweep interval reset");
    expect_reg(8'h03, 32'h0000_0004, "max age reset");
    expect_reg(8'h04, 32'h0000_8020, "limit a reset");
    expect_reg(8'h05, 32'h0000_8020, "limit b reset");
    expect_reg(8'h06, 32'h0000_8020, "limit i reset");
    expect_reg(8'h07, 32'h0000_0000, "il seq reset");
    expect_reg(8'h08, 32'h4001_0001, "status");
    for (int k = 8'h10; k <= 8'h25; k++) begin
      expect_reg(8'(k), 32'd0, "counter reset");
    end

    write_reg(8'h02, 32'hFFFF_1234);
    expect_reg(8'h02, 32'h0000_1234, "sweep interval write");
    check(sweep_interval == 16'h1234, "sweep interval output");
    write_reg(8'h05, 32'hFFFF_FFFF);
    expect_reg(8'h05, 32'h0000_FF3F, "limit b write");
    check(desc_limit[1] == 6'h3F && cell_limit[1] == 8'hFF, "limit b outputs");
    check(desc_limit[0] == 6'h20 && cell_limit[0] == 8'h80, "limit a untouched");
    write_reg(8'h01, 32'h0000_0002);
    check(accept == 3'b010, "control output");
    write_reg(8'h03, 32'h0000_0007);
    check(max_age == 3'd7, "max age output");
    write_reg(8'h00, 32'h1234_5678);
    expect_reg(8'h00, 32'h5044_4451, "id is read only");
    write_reg(8'h30, 32'h1234_5678);
    expect_reg(8'h30, 32'd0, "unmapped address");
    expect_reg(8'h26, 32'd0, "address past the counters");
    expect_reg(8'hFF, 32'd0, "top address");
  endtask

  // write and increment in one cycle
  task automatic test_counters;
    pulse_rx_frames(0, 5);
    expect_reg(8'h10, 32'd5, "five increments");

    write_reg(8'h11, 32'h0000_ABCD);
    expect_reg(8'h11, 32'h0000_ABCD, "counter write");
    pulse_rx_frames(1, 3);
    expect_reg(8'h11, 32'h0000_ABD0, "increments after write");

    fork
      write_reg(8'h10, 32'h0000_1000);
      events_at_write(3'b001, 3'b000, 1'b0);
    join
    expect_reg(8'h10, 32'h0000_1001, "write with coinciding increment");

    fork
      write_reg(8'h24, 32'h0000_2000);
      events_at_write(3'b000, 3'b111, 1'b0);
    join
    expect_reg(8'h24, 32'h0000_2003, "write with three coinciding timeouts");

    fork
      write_reg(8'h10, 32'hFFFF_FFFF);
      events_at_write(3'b001, 3'b000, 1'b0);
    join
    expect_reg(8'h10, 32'h0000_0000, "write with increment wraps");

    fork
      write_reg(8'h12, 32'h0000_0050);
      events_at_write(3'b011, 3'b000, 1'b0);
    join
    expect_reg(8'h12, 32'h0000_0050, "other counters unaffected by a write");
    expect_reg(8'h11, 32'h0000_ABD1, "other lane keeps counting");

    fork
      write_reg(8'h07, 32'h0000_FFFF);
      events_at_write(3'b000, 3'b000, 1'b1);
    join
    expect_reg(8'h07, 32'h0000_0000, "il seq write with advance");

    check(il_seq == 16'd0, "il seq output");
    @(posedge clk_core);
    #1;
    il_seq_next = 1'b1;
    @(posedge clk_core);
    #1;
    il_seq_next = 1'b0;
    expect_reg(8'h07, 32'h0000_0001, "il seq advance");

    fork
      write_reg(8'h10, 32'h0000_3000);
      events_at_write(3'b001, 3'b000, 1'b0, 1'b1);
    join
    expect_reg(8'h10, 32'h0000_3001, "write with the increment of the pulse before it");

    fork
      write_reg(8'h24, 32'h0000_4000);
      events_at_write(3'b000, 3'b101, 1'b0, 1'b1);
    join
    expect_reg(8'h24, 32'h0000_4002, "write with two timeouts of the cycle before it");

    fork
      write_reg(8'h07, 32'h0000_0100);
      events_at_write(3'b000, 3'b000, 1'b1, 1'b1);
    join
    expect_reg(8'h07, 32'h0000_0101, "il seq write with the advance before it");
  endtask

  // core reset with an access in flight, for every delay across the access
  task automatic test_core_reset;
    realtime ack_time;
    realtime reset_time;

    for (int delay = 0; delay < 24; delay++) begin
      ack_time = 0.0;
      fork
        write_reg(8'h02, 32'h1000 + 32'(delay));
        begin
          @(posedge cfg_req);
          repeat (delay) @(posedge clk_core);
          #3.1;
          reset_time = $realtime;
          rst_core_n = 1'b0;
          #160;
          rst_core_n = 1'b1;
        end
        begin
          @(posedge cfg_ack);
          ack_time = $realtime;
        end
      join
      // an access that the core finished just before the reset may still be acknowledged while the reset crosses
      check(ack_time < reset_time + 130.0 || ack_time > reset_time + 160.0,
            $sformatf("no ack while the core is in reset, delay %0d", delay));
      if (ack_time < reset_time + 130.0) begin
        expect_reg(8'h02, 32'h0000_0400, $sformatf("write done before reset is cleared, delay %0d", delay));
      end else begin
        expect_reg(8'h02, 32'h1000 + 32'(delay), $sformatf("write repeated after reset, delay %0d", delay));
      end
      expect_reg(8'h10, 32'd0, "counter cleared by core reset");
    end

    // access in the first cycle after the reset ends
    @(posedge clk_cfg);
    #1;
    rst_core_n = 1'b0;
    #160;
    rst_core_n = 1'b1;
    expect_reg(8'h00, 32'h5044_4451, "read in the first cycle after core reset");
  endtask

  // cfg reset with an access in flight keeps settings and counters
  task automatic test_cfg_reset;
    write_reg(8'h02, 32'h0000_2222);
    write_reg(8'h13, 32'h0000_0077);
    for (int delay = 0; delay < 24; delay++) begin
      fork
        begin
          @(posedge clk_cfg);
          #2;
          cfg_we = 1'b1;
          cfg_addr = 8'h02;
          cfg_wdata = 32'h3000 + 32'(delay);
          cfg_req = 1'b1;
        end
        begin
          @(posedge clk_cfg);
          #2;
          repeat (delay) @(posedge clk_core);
          #2.3;
          rst_cfg_n = 1'b0;
          cfg_req = 1'b0;
          #1;
          check(!cfg_ack, "ack cleared by cfg reset");
          #159;
          rst_cfg_n = 1'b1;
        end
      join
      // first cycle after the reset ends
      expect_reg(8'h02, u_registers.sweep_value, "settings readable after cfg reset");
      check(sweep_interval == 16'h2222 || sweep_interval == 16'h3000 + 16'(delay),
            $sformatf("sweep interval old or new after cfg reset, delay %0d", delay));
      expect_reg(8'h13, 32'h0000_0077, $sformatf("counter kept through cfg reset, delay %0d", delay));
      expect_reg(8'h01, 32'h0000_0002, "control kept through cfg reset");
      write_reg(8'h02, 32'h0000_2222);
    end
  endtask

  initial begin
    #1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    #100;
    rst_cfg_n = 1'b1;
    #50;
    rst_core_n = 1'b1;
    test_map();
    test_counters();
    test_core_reset();
    write_reg(8'h01, 32'h0000_0002);
    test_cfg_reset();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
