// page store on the withdrawn 256x256 shape, as first planned
module r2c_old_store (clk, addr, wdata, rdata);
  input clk;
  input [7:0] addr;
  input [255:0] wdata;
  output [255:0] rdata;
  wire enable;
  TIEHIx1_ASAP7_75t_R tie (.H(enable));
  fakeram7_256x256 u_bank0 (.clk(clk), .ce_in(enable), .we_in(enable), .addr_in(addr), .wd_in(wdata), .rd_out(rdata));
  fakeram7_256x256 u_bank1 (.clk(clk), .ce_in(enable), .we_in(enable), .addr_in(addr), .wd_in(wdata), .rd_out());
endmodule

module r2c (clk, addr, wdata, rdata);
  input clk;
  input [7:0] addr;
  input [255:0] wdata;
  output [255:0] rdata;
  wire enable;
  TIEHIx1_ASAP7_75t_R tie (.H(enable));
  r2c_old_store u_page_store (.clk(clk), .addr(addr), .wdata(wdata), .rdata(rdata));
  fakeram_256x128 u_varlen (.clk(clk), .ce_in(enable), .we_in(enable), .addr_in(addr), .wd_in(wdata[127:0]), .rd_out());
  fakeram_256x64 u_column0 (.clk(clk), .ce_in(enable), .we_in(enable), .addr_in(addr), .wd_in(wdata[63:0]), .rd_out());
  fakeram_256x64 u_column1 (.clk(clk), .ce_in(enable), .we_in(enable), .addr_in(addr), .wd_in(wdata[63:0]), .rd_out());
  fakeram_256x64 u_column2 (.clk(clk), .ce_in(enable), .we_in(enable), .addr_in(addr), .wd_in(wdata[63:0]), .rd_out());
  fakeram_256x64 u_column3 (.clk(clk), .ce_in(enable), .we_in(enable), .addr_in(addr), .wd_in(wdata[63:0]), .rd_out());
  fakeram_256x64 u_column4 (.clk(clk), .ce_in(enable), .we_in(enable), .addr_in(addr), .wd_in(wdata[63:0]), .rd_out());
  fakeram_256x64 u_column5 (.clk(clk), .ce_in(enable), .we_in(enable), .addr_in(addr), .wd_in(wdata[63:0]), .rd_out());
  fakeram_256x64 u_column6 (.clk(clk), .ce_in(enable), .we_in(enable), .addr_in(addr), .wd_in(wdata[63:0]), .rd_out());
  fakeram_256x64 u_column7 (.clk(clk), .ce_in(enable), .we_in(enable), .addr_in(addr), .wd_in(wdata[63:0]), .rd_out());
  fakeram7_256x32 u_valid (.clk(clk), .ce_in(enable), .we_in(enable), .addr_in(addr), .wd_in(wdata[31:0]), .rd_out());
endmodule
