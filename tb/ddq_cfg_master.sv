`timescale 1ns/1ps

module ddq_cfg_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        armed,
  output logic        req,
  output logic        we,
  output logic [7:0]  addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata
);

  import ddq_tb_pkg::*;

  int timeout_cycles = 4000;
  bit in_access = 0;
  bit aborted = 0;

  initial begin
    req = 1'b0;
    we = 1'b0;
    addr = 8'h00;
    wdata = 32'h0;
  end

  // four-phase request and acknowledge
  task automatic access(input bit write, input bit [7:0] address, input bit [31:0] data, output bit [31:0] result);
    int waited;
    in_access = 1;
    aborted = 0;
    @(posedge clk);
    req <= 1'b1;
    we <= write;
    addr <= address;
    wdata <= data;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (ack !== 1'b1 && waited < timeout_cycles && rst_n);
    // the acknowledge of an access cut by rst_cfg_n is lost, so the request is withdrawn
    if (!rst_n) begin
      aborted = 1;
      req <= 1'b0;
      we <= 1'b0;
      addr <= 8'h00;
      wdata <= 32'h0;
      result = 32'h0;
      in_access = 0;
      return;
    end
    if (ack !== 1'b1)
      fail($sformatf("register %02x: no cfg_ack after %0d cycles", address, waited));
    result = rdata;
    if (write && rdata !== 32'h0)
      fail($sformatf("register %02x: write acknowledged with cfg_rdata %08x", address, rdata));
    req <= 1'b0;
    we <= 1'b0;
    addr <= 8'h00;
    wdata <= 32'h0;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (ack !== 1'b0 && waited < timeout_cycles);
    if (ack !== 1'b0)
      fail($sformatf("register %02x: cfg_ack stayed high", address));
    in_access = 0;
  endtask

  task automatic write(input bit [7:0] address, input bit [31:0] data);
    bit [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read(input bit [7:0] address, output bit [31:0] data);
    access(1'b0, address, 32'h0, data);
  endtask

  task automatic expect_read(input bit [7:0] address, input bit [31:0] want, input string name);
    bit [31:0] data;
    read(address, data);
    if (data !== want)
      fail($sformatf("register %02x (%s) read %08x, expected %08x", address, name, data, want));
  endtask

  // outputs stay known and the acknowledge only answers a request
  bit reset_seen = 0;

  always @(posedge clk)
    reset_seen <= !rst_n;

  always @(posedge clk) begin
    if (armed && !rst_n && reset_seen && {ack, rdata} !== '0)
      fail("register port output not 0 during rst_cfg_n");
    if (armed && rst_n) begin
      if ($isunknown({ack, rdata}))
        fail("register port output unknown");
      if (ack && !req && !in_access)
        fail("cfg_ack raised without a request");
    end
  end

endmodule
