// as memory_gates.v, with the gate of u_high bypassed: the memory is on the free clock and the gate drives nothing
module r2c (core_clk, scan_en, page_tvalid, reg_write, addr, wdata, rdata, flag);
  input core_clk;
  input scan_en;
  input page_tvalid;
  input reg_write;
  input [7:0] addr;
  input [63:0] wdata;
  output [63:0] rdata;
  output flag;
  wire access;
  wire access_buffered;
  wire valid_access;
  wire valid_access_n;
  wire valid_access_p;
  wire register_enable;
  wire clknet_0;
  wire clknet_1;
  wire scan_en_buffered;
  wire \u_low.macro_clk ;
  wire \u_high.macro_clk ;
  wire \u_valid.macro_clk ;
  wire register_clk;
  wire [31:0] valid_rdata;

  // access enables
  AND2x2_ASAP7_75t_R _100_ (.A(page_tvalid), .B(reg_write), .Y(access));
  BUFx2_ASAP7_75t_R rebuffer1 (.A(access), .Y(access_buffered));
  OR2x2_ASAP7_75t_R _101_ (.A(page_tvalid), .B(reg_write), .Y(valid_access));
  INVx1_ASAP7_75t_R rebuffer2 (.A(valid_access), .Y(valid_access_n));
  INVx1_ASAP7_75t_R rebuffer3 (.A(valid_access_n), .Y(valid_access_p));
  NAND2x1_ASAP7_75t_R _102_ (.A(addr[0]), .B(reg_write), .Y(register_enable));

  // clock tree and scan enable
  BUFx4_ASAP7_75t_R clkbuf_0_core_clk (.A(core_clk), .Y(clknet_0));
  BUFx4_ASAP7_75t_R clkbuf_1_0_core_clk (.A(clknet_0), .Y(clknet_1));
  BUFx3_ASAP7_75t_R rebuffer4 (.A(scan_en), .Y(scan_en_buffered));

  // memory gates
  ICGx1_ASAP7_75t_L \u_low.g_gate.u_clock_gate.u_icg  (.CLK(clknet_1), .ENA(access), .SE(scan_en_buffered),
    .GCLK(\u_low.macro_clk ));
  ICGx2_ASAP7_75t_L \u_high.g_gate.u_clock_gate.u_icg  (.CLK(clknet_1), .ENA(access_buffered), .SE(scan_en_buffered),
    .GCLK(\u_high.macro_clk ));
  ICGx1_ASAP7_75t_L \u_valid.g_gate.u_clock_gate.u_icg  (.CLK(core_clk), .ENA(valid_access_p), .SE(scan_en),
    .GCLK(\u_valid.macro_clk ));

  // memories
  fakeram_256x64 \u_low.u_macro  (.clk(\u_low.macro_clk ), .ce_in(access), .we_in(reg_write), .addr_in(addr),
    .wd_in(wdata), .rd_out(rdata));
  fakeram_256x64 \u_high.u_macro  (.clk(core_clk), .ce_in(access), .we_in(reg_write), .addr_in(addr),
    .wd_in({ wdata[31:0], wdata[63:32] }), .rd_out());
  fakeram7_256x32 \u_valid.u_macro  (.clk(\u_valid.macro_clk ), .ce_in(valid_access), .we_in(reg_write),
    .addr_in({ addr[7:1], 1'b0 }), .wd_in(wdata[31:0]), .rd_out(valid_rdata));

  // a register behind a gate of its own
  ICGx1_ASAP7_75t_L \u_regs.u_gate.u_icg  (.CLK(clknet_1), .ENA(register_enable), .SE(scan_en), .GCLK(register_clk));
  SDFHx1_ASAP7_75t_R \u_regs.flag$_DFF_P_  (.CLK(register_clk), .D(valid_rdata[0]), .SE(scan_en), .SI(valid_rdata[1]),
    .QN(flag));
  TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
