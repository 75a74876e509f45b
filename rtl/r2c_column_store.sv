module r2c_column_store
  import r2c_pkg::*;
(
  input  logic                       clk,

  // crossbar writes
  input  logic [MACROS-1:0]          write_valid,
  input  logic [MACROS-1:0][7:0]     write_addr,
  input  logic [MACROS-1:0][127:0]   write_data,
  output logic [MACROS-1:0]          write_grant,

  // drain reads; data in the cycle after the grant
  input  logic [MACROS-1:0]          read_valid,
  input  logic [MACROS-1:0][7:0]     read_addr,
  output logic [MACROS-1:0]          read_grant,
  output logic [MACROS-1:0][127:0]   read_data
);

endmodule
