module r2c_reg_port (
  input  logic        clk,
  input  logic        rst,

  // register port pins
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic        reg_irq,

  // four-phase crossing to core_clk: flag and held request out
  output logic        request_flag,
  output logic        request_write,
  output logic [7:0]  request_addr,
  output logic [31:0] request_wdata,

  // acknowledge flag and held response in, from core_clk flops
  input  logic        acknowledge_flag,
  input  logic [31:0] response_rdata,
  input  logic        response_err,
  input  logic        irq_level
);

endmodule
