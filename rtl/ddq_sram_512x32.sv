module ddq_sram_512x32 #(
  parameter bit READ_PORT = 1'b0
) (
  input  logic        clk,
  input  logic        cs,
  input  logic        we,
  input  logic [3:0]  wmask,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        read_cs,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_rdata
);

  logic [8:0] addr_n;
  logic [3:0] wmask_n;
  logic [8:0] addr_pin;
  logic [3:0] wmask_pin;
  logic       csb_pin;
  logic       web_pin;
  logic       read_clk;
  logic       read_csb_pin;
  logic [8:0] read_addr_pin;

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

  // read-only port 1
  // addr1 has the same 40 ps slew limit as addr0, and csb1 is driven like csb0.
  if (READ_PORT) begin : g_read
    logic [8:0] read_addr_n;

    assign read_addr_n = ~read_addr;
    assign read_clk = clk;

    for (genvar i = 0; i < 9; i++) begin : g_read_addr
      sky130_fd_sc_hd__clkinv_16 u_read_addr_drv (
        .A(read_addr_n[i]),
        .Y(read_addr_pin[i])
      );
    end

    sky130_fd_sc_hd__clkinv_16 u_read_csb_drv (
      .A(read_cs),
      .Y(read_csb_pin)
    );
  end else begin : g_no_read
    assign read_clk = 1'b0;
    assign read_csb_pin = 1'b1;
    assign read_addr_pin = '0;
  end

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0(clk),
    .csb0(csb_pin),
    .web0(web_pin),
    .wmask0(wmask_pin),
    .addr0(addr_pin),
    .din0(wdata),
    .dout0(rdata),
    .clk1(read_clk),
    .csb1(read_csb_pin),
    .addr1(read_addr_pin),
    .dout1(read_rdata)
  );

endmodule
