module r2c_xbar
  import r2c_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic [LANES-1:0]           write_valid,
  input  column_write_t [LANES-1:0]  write,
  output logic [LANES-1:0]           write_ready,

  // one write port per buffer macro
  output logic [MACROS-1:0]          macro_write_valid,
  output logic [MACROS-1:0][7:0]     macro_write_addr,
  output logic [MACROS-1:0][127:0]   macro_write_data,
  input  logic [MACROS-1:0]          macro_write_grant,

  output logic [LANES-1:0]           row_done,
  output logic [LANES-1:0]           row_done_half,

  output logic                       idle
);

endmodule
