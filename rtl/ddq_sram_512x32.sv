module ddq_sram_512x32 (
  input  logic        clk,
  input  logic        cs,
  input  logic        we,
  input  logic [3:0]  wmask,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [8:0] addr_n;
  logic [3:0] wmask_n;
  logic [8:0] addr_pin;
  logic [3:0] wmask_pin;
  logic       csb_pin;
  logic       web_pin;

  assign addr_n = ~addr;
  assign wmask_n = ~wmask;

  // pin drivers
  // addr0, wmask0, csb0 and web0 allow 40 ps of slew at ss, which only a strong inverter beside the pin meets.
  // the placement script finds these instances by their _drv suffix and keeps them at the macro edge.
  for (genvar i = 0; i < 9; i++) begin : g_addr
    sky130_fd_sc_hd__clkinv_16 u_addr_drv (
      .A(addr_n[i]),
      .Y(addr_pin[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_wmask
    sky130_fd_sc_hd__clkinv_16 u_wmask_drv (
      .A(wmask_n[i]),
      .Y(wmask_pin[i])
    );
  end

  sky130_fd_sc_hd__clkinv_16 u_csb_drv (
    .A(cs),
    .Y(csb_pin)
  );

  sky130_fd_sc_hd__clkinv_16 u_web_drv (
    .A(we),
    .Y(web_pin)
  );

  // port 1 unused
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0(clk),
    .csb0(csb_pin),
    .web0(web_pin),
    .wmask0(wmask_pin),
    .addr0(addr_pin),
    .din0(wdata),
    .dout0(rdata),
    .clk1(1'b0),
    .csb1(1'b1),
    .addr1(9'd0),
    .dout1()
  );

endmodule
