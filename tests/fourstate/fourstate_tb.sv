`timescale 1ns/1ps

module fourstate_tb;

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

  logic [15:0] rxa_tdata = '0;
  logic [1:0]  rxa_tkeep = '0;
  logic        rxa_tvalid = 1'b0;
  logic        rxa_tlast = 1'b0;
  logic [15:0] rxi_tdata = '0;
  logic [1:0]  rxi_tkeep = '0;
  logic        rxi_tvalid = 1'b0;
  logic        rxi_tlast = 1'b0;
  logic        cfg_req = 1'b0;
  logic [7:0]  cfg_addr = '0;

  logic [15:0] txa_tdata;
  logic [1:0]  txa_tkeep;
  logic        txa_tvalid;
  logic        txa_tlast;
  logic        txa_tuser;
  logic [15:0] txb_tdata;
  logic [1:0]  txb_tkeep;
  logic        txb_tvalid;
  logic        txb_tlast;
  logic        txb_tuser;
  logic [15:0] txi_tdata;
  logic [1:0]  txi_tkeep;
  logic        txi_tvalid;
  logic        txi_tlast;
  logic        txi_tuser;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [7:0]  scan_out;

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
    .rxa_tdata(rxa_tdata),
    .rxa_tkeep(rxa_tkeep),
    .rxa_tvalid(rxa_tvalid),
    .rxa_tlast(rxa_tlast),
    .rxa_tuser(1'b0),
    .rxb_tdata(16'h0000),
    .rxb_tkeep(2'b00),
    .rxb_tvalid(1'b0),
    .rxb_tlast(1'b0),
    .rxb_tuser(1'b0),
    .rxi_tdata(rxi_tdata),
    .rxi_tkeep(rxi_tkeep),
    .rxi_tvalid(rxi_tvalid),
    .rxi_tlast(rxi_tlast),
    .rxi_tuser(1'b0),
    .txa_tdata(txa_tdata),
    .txa_tkeep(txa_tkeep),
    .txa_tvalid(txa_tvalid),
    .txa_tlast(txa_tlast),
    .txa_tuser(txa_tuser),
    .txa_tready(1'b1),
    .txb_tdata(txb_tdata),
    .txb_tkeep(txb_tkeep),
    .txb_tvalid(txb_tvalid),
    .txb_tlast(txb_tlast),
    .txb_tuser(txb_tuser),
    .txb_tready(1'b1),
    .txi_tdata(txi_tdata),
    .txi_tkeep(txi_tkeep),
    .txi_tvalid(txi_tvalid),
    .txi_tlast(txi_tlast),
    .txi_tuser(txi_tuser),
    .txi_tready(1'b1),
    .cfg_req(cfg_req),
    .cfg_we(1'b0),
    .cfg_addr(cfg_addr),
    .cfg_wdata(32'h0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // control outputs after reset
  logic [15:0] controls;
  bit          armed = 0;
  int          unknown = 0;
  int          samples = 0;
  int          frames_out = 0;
  logic [31:0] id_value;

  assign controls = {txa_tvalid, txa_tlast, txa_tuser, txa_tkeep, txb_tvalid, txb_tlast, txb_tuser, txb_tkeep,
                     txi_tvalid, txi_tlast, txi_tuser, txi_tkeep, cfg_ack};

  always @(negedge clk_tx or negedge clk_cfg) begin
    if (armed) begin
      samples++;
      if ($isunknown(controls)) begin
        unknown++;
        if (unknown <= 10) begin
          $display("unknown control output at %0.1f ns: %b", $realtime, controls);
        end
      end
    end
  end

  always @(posedge clk_tx) begin
    if (txa_tvalid === 1'b1 && txa_tlast === 1'b1 || txb_tvalid === 1'b1 && txb_tlast === 1'b1 ||
        txi_tvalid === 1'b1 && txi_tlast === 1'b1) begin
      frames_out++;
    end
  end

  // ring and interlink frames
  task automatic send_ring();
    logic [15:0] words [30];
    words[0] = 16'h1501;
    words[1] = 16'h004e;
    words[2] = 16'h0001;
    words[3] = 16'h5000;
    words[4] = 16'h00c2;
    words[5] = 16'h0111;
    words[6] = 16'h2f89;
    words[7] = 16'h2e00;
    words[8] = 16'h3412;
    words[9] = 16'h0008;
    for (int k = 10; k < 30; k++) begin
      words[k] = 16'(k * 257);
    end
    for (int k = 0; k < 30; k++) begin
      @(posedge clk_rxa);
      #1;
      rxa_tvalid = 1'b1;
      rxa_tdata = words[k];
      rxa_tkeep = 2'b11;
      rxa_tlast = (k == 29);
    end
    @(posedge clk_rxa);
    #1;
    rxa_tvalid = 1'b0;
    rxa_tlast = 1'b0;
    rxa_tkeep = 2'b00;
  endtask

  task automatic send_link();
    for (int k = 0; k < 30; k++) begin
      @(posedge clk_tx);
      #1;
      rxi_tvalid = 1'b1;
      rxi_tdata = (k < 3) ? 16'hffff : (k == 6) ? 16'h0008 : 16'(k * 4099);
      rxi_tkeep = 2'b11;
      rxi_tlast = (k == 29);
    end
    @(posedge clk_tx);
    #1;
    rxi_tvalid = 1'b0;
    rxi_tlast = 1'b0;
    rxi_tkeep = 2'b00;
  endtask

  initial begin
    #200;
    rst_n = 1'b1;
    armed = 1;
    wait (dut.clear_done === 1'b1);
    #500;
    fork
      send_ring();
      send_link();
    join
    #4000;

    // ID read
    @(posedge clk_cfg);
    #1;
    cfg_addr = 8'h00;
    cfg_req = 1'b1;
    wait (cfg_ack === 1'b1);
    id_value = cfg_rdata;
    @(posedge clk_cfg);
    #1;
    cfg_req = 1'b0;
    wait (cfg_ack === 1'b0);
    #1000;

    $display("%0d samples, %0d with an unknown control output, %0d frames sent, ID read %h", samples, unknown,
             frames_out, id_value);
    if (unknown == 0 && frames_out == 4 && id_value === 32'h50444451) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

  initial begin
    #100us;
    $display("FOURSTATE FAIL: watchdog");
    $finish;
  end

endmodule
