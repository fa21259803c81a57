`timescale 1ns/1ps

module latency_tb;

  logic clk_core = 1'b0;
  logic clk_rxa = 1'b0;
  logic clk_rxb = 1'b0;
  logic clk_tx = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_n = 1'b0;

  always #6.4 clk_core = ~clk_core;
  always #20.0 clk_cfg = ~clk_cfg;

  initial begin
    #1.3;
    forever #8.0 clk_rxa = ~clk_rxa;
  end

  initial begin
    #4.9;
    forever #8.0 clk_rxb = ~clk_rxb;
  end

  initial begin
    #2.7;
    forever #8.0 clk_tx = ~clk_tx;
  end

  logic [15:0] rx_tdata [3];
  logic [1:0]  rx_tkeep [3];
  logic        rx_tvalid [3];
  logic        rx_tlast [3];
  logic        rx_tuser [3];
  logic [15:0] tx_tdata [3];
  logic [1:0]  tx_tkeep [3];
  logic        tx_tvalid [3];
  logic        tx_tlast [3];
  logic        tx_tuser [3];
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [7:0]  scan_out;

  initial begin
    for (int p = 0; p < 3; p++) begin
      rx_tdata[p] = '0;
      rx_tkeep[p] = '0;
      rx_tvalid[p] = 1'b0;
      rx_tlast[p] = 1'b0;
      rx_tuser[p] = 1'b0;
    end
  end

  phoebe_ddq dut (
    .clk_core(clk_core),
    .clk_rxa(clk_rxa),
    .clk_rxb(clk_rxb),
    .clk_tx(clk_tx),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_n),
    .rst_rxa_n(rst_n),
    .rst_rxb_n(rst_n),
    .rst_tx_n(rst_n),
    .rst_cfg_n(rst_n),
    .rxa_tdata(rx_tdata[0]),
    .rxa_tkeep(rx_tkeep[0]),
    .rxa_tvalid(rx_tvalid[0]),
    .rxa_tlast(rx_tlast[0]),
    .rxa_tuser(rx_tuser[0]),
    .rxb_tdata(rx_tdata[1]),
    .rxb_tkeep(rx_tkeep[1]),
    .rxb_tvalid(rx_tvalid[1]),
    .rxb_tlast(rx_tlast[1]),
    .rxb_tuser(rx_tuser[1]),
    .rxi_tdata(rx_tdata[2]),
    .rxi_tkeep(rx_tkeep[2]),
    .rxi_tvalid(rx_tvalid[2]),
    .rxi_tlast(rx_tlast[2]),
    .rxi_tuser(rx_tuser[2]),
    .txa_tdata(tx_tdata[0]),
    .txa_tkeep(tx_tkeep[0]),
    .txa_tvalid(tx_tvalid[0]),
    .txa_tlast(tx_tlast[0]),
    .txa_tuser(tx_tuser[0]),
    .txa_tready(1'b1),
    .txb_tdata(tx_tdata[1]),
    .txb_tkeep(tx_tkeep[1]),
    .txb_tvalid(tx_tvalid[1]),
    .txb_tlast(tx_tlast[1]),
    .txb_tuser(tx_tuser[1]),
    .txb_tready(1'b1),
    .txi_tdata(tx_tdata[2]),
    .txi_tkeep(tx_tkeep[2]),
    .txi_tvalid(tx_tvalid[2]),
    .txi_tlast(tx_tlast[2]),
    .txi_tuser(tx_tuser[2]),
    .txi_tready(1'b1),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(8'h00),
    .cfg_wdata(32'h0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // measuring points
  longint cycle = 0;
  int words_popped [2] = '{0, 0};
  longint seq_cycle [2] = '{-1, -1};
  longint first_push [2] = '{-1, -1};
  longint first_out [2] = '{-1, -1};

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Words are counted from pointer moves, because a stopped region clock can leave the handshake high with no
  // transfer. Pointers are compared mid-cycle to stay clear of the edges.
  logic [6:0] read_pointer_before [2];
  logic [6:0] write_pointer_before [2];
  logic [6:0] read_pointer [2];
  logic [6:0] write_pointer [2];

  logic [1:0] parser_last;
  logic table_cleared;

`ifdef NETLIST
  // Synthesis merges the top bit of a binary pointer with the top bit of its Gray code, so only the low
  // four bits keep the pointer's name. Every move changes bit 0, which is enough here.
  assign read_pointer[0] = {3'b000, dut.\u_ingress_a.u_fifo.rd_pointer[3] , dut.\u_ingress_a.u_fifo.rd_pointer[2] ,
                            dut.\u_ingress_a.u_fifo.rd_pointer[1] , dut.\u_ingress_a.u_fifo.rd_pointer[0] };
  assign read_pointer[1] = {3'b000, dut.\u_ingress_b.u_fifo.rd_pointer[3] , dut.\u_ingress_b.u_fifo.rd_pointer[2] ,
                            dut.\u_ingress_b.u_fifo.rd_pointer[1] , dut.\u_ingress_b.u_fifo.rd_pointer[0] };
  assign write_pointer[0] = {3'b000, dut.\u_egress_a.u_fifo.wr_pointer[3] , dut.\u_egress_a.u_fifo.wr_pointer[2] ,
                             dut.\u_egress_a.u_fifo.wr_pointer[1] , dut.\u_egress_a.u_fifo.wr_pointer[0] };
  assign write_pointer[1] = {3'b000, dut.\u_egress_b.u_fifo.wr_pointer[3] , dut.\u_egress_b.u_fifo.wr_pointer[2] ,
                             dut.\u_egress_b.u_fifo.wr_pointer[1] , dut.\u_egress_b.u_fifo.wr_pointer[0] };
  assign parser_last = {dut.\u_parser_b.hw_last , dut.\u_parser_a.hw_last };
  assign table_cleared = !dut.\u_seq.clearing ;
`else
  assign read_pointer[0] = 7'(dut.u_ingress_a.u_fifo.rd_pointer);
  assign read_pointer[1] = 7'(dut.u_ingress_b.u_fifo.rd_pointer);
  assign write_pointer[0] = 7'(dut.u_egress_a.u_fifo.wr_pointer);
  assign write_pointer[1] = 7'(dut.u_egress_b.u_fifo.wr_pointer);
  assign parser_last = {dut.u_parser_b.hw_last, dut.u_parser_a.hw_last};
  assign table_cleared = dut.clear_done;
`endif

  // sequence word leaving ingress
  always @(negedge clk_core) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (read_pointer[lane] != read_pointer_before[lane]) begin
        if (words_popped[lane] == 8) begin
          seq_cycle[lane] = cycle - 1;
        end
        words_popped[lane] = parser_last[lane] ? 0 : words_popped[lane] + 1;
      end
      read_pointer_before[lane] = read_pointer[lane];
    end
  end

  // first halfword into egress
  always @(negedge clk_core) begin
    for (int port = 0; port < 2; port++) begin
      if (write_pointer[port] != write_pointer_before[port] && first_push[port] < 0) begin
        first_push[port] = cycle - 1;
      end
      write_pointer_before[port] = write_pointer[port];
    end
  end

  // first word on the wire
  always @(posedge clk_tx) begin
    for (int port = 0; port < 2; port++) begin
      if (tx_tvalid[port] && first_out[port] < 0) begin
        first_out[port] = cycle;
      end
    end
  end

  // frames
  typedef logic [7:0] bytes_t [$];

  function automatic bytes_t hsr_frame(logic [47:0] source, logic [15:0] number, int length);
    bytes_t frame;
    frame = '{8'h01, 8'h15, 8'h4e, 8'h00, 8'h01, 8'h00};
    for (int i = 0; i < 6; i++) begin
      frame.push_back(source[47 - 8 * i -: 8]);
    end
    frame.push_back(8'h89);
    frame.push_back(8'h2f);
    frame.push_back({4'h0, 4'(12'(length - 14) >> 8)});
    frame.push_back(8'(length - 14));
    frame.push_back(number[15:8]);
    frame.push_back(number[7:0]);
    frame.push_back(8'h08);
    frame.push_back(8'h00);
    while (frame.size() < length) begin
      frame.push_back(8'(frame.size()));
    end
    return frame;
  endfunction

  function automatic bytes_t plain_frame(logic [47:0] source, int length);
    bytes_t frame;
    frame = '{8'hff, 8'hff, 8'hff, 8'hff, 8'hff, 8'hff};
    for (int i = 0; i < 6; i++) begin
      frame.push_back(source[47 - 8 * i -: 8]);
    end
    frame.push_back(8'h08);
    frame.push_back(8'h00);
    while (frame.size() < length) begin
      frame.push_back(8'(frame.size() ^ 8'h5a));
    end
    return frame;
  endfunction

  task automatic send(int port, bytes_t frame);
    int halfwords;
    halfwords = (frame.size() + 1) / 2;
    for (int k = 0; k < halfwords; k++) begin
      if (port == 0) begin
        @(posedge clk_rxa);
      end else if (port == 1) begin
        @(posedge clk_rxb);
      end else begin
        @(posedge clk_tx);
      end
      #1;
      rx_tvalid[port] = 1'b1;
      rx_tdata[port][7:0] = frame[2 * k];
      rx_tdata[port][15:8] = (2 * k + 1 < frame.size()) ? frame[2 * k + 1] : 8'h00;
      rx_tlast[port] = (k == halfwords - 1);
      rx_tkeep[port] = (2 * k + 1 < frame.size()) ? 2'b11 : 2'b01;
    end
    if (port == 0) begin
      @(posedge clk_rxa);
    end else if (port == 1) begin
      @(posedge clk_rxb);
    end else begin
      @(posedge clk_tx);
    end
    #1;
    rx_tvalid[port] = 1'b0;
    rx_tlast[port] = 1'b0;
    rx_tkeep[port] = 2'b00;
  endtask

  int bound = 14;
  int worst = 0;
  int failures = 0;
  logic [15:0] number = 16'h1234;

  task automatic measure(int lane, bit with_interlink, int length, string name);
    int latency;
    seq_cycle[lane] = -1;
    first_push[1 - lane] = -1;
    first_out[1 - lane] = -1;
    words_popped[lane] = 0;
    if (with_interlink) begin
      fork
        send(2, plain_frame(48'h0050c2_00aa00 + 48'(length), 60 + length));
        begin
          #16.0;
          send(lane, hsr_frame(48'h0050c2_001100 + 48'(lane), number, length));
        end
      join
    end else begin
      send(lane, hsr_frame(48'h0050c2_001100 + 48'(lane), number, length));
    end
    number++;
    #5000;
    if (seq_cycle[lane] < 0 || first_push[1 - lane] < 0) begin
      $display("%s: no frame seen (sequence word cycle %0d, first push cycle %0d, first word out in cycle %0d)", name,
               seq_cycle[lane], first_push[1 - lane], first_out[1 - lane]);
      failures++;
    end else begin
      latency = int'(first_push[1 - lane] - seq_cycle[lane]);
      $display("%s: sequence word left the FIFO in cycle %0d, first halfword written in cycle %0d, %0d cycles", name,
               seq_cycle[lane], first_push[1 - lane], latency);
      if (latency > worst) begin
        worst = latency;
      end
    end
  endtask

  initial begin
    void'($value$plusargs("bound=%d", bound));
    #200;
    rst_n = 1'b1;
    wait (table_cleared);
    #2000;
    measure(0, 0, 60, "ring A to B");
    measure(1, 0, 60, "ring B to A");
    measure(0, 0, 301, "ring A to B, odd length");
    measure(0, 1, 60, "ring A to B, interlink frame one cycle earlier");
    measure(1, 1, 60, "ring B to A, interlink frame one cycle earlier");
    measure(1, 1, 200, "ring B to A, long frames");
    $display("FIGURE ring_latency_cycles %0d", worst);
    if (failures > 0 || worst > bound) begin
      $display("LATENCY FAIL: %0d cycles against a bound of %0d, %0d frames not seen", worst, bound, failures);
    end else begin
      $display("LATENCY PASS: %0d cycles against a bound of %0d", worst, bound);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("LATENCY FAIL: watchdog");
    $finish;
  end

endmodule
