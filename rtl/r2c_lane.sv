module r2c_lane
  import r2c_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // schema and projection
  input  logic [ATTRS-1:0][DESC_BITS-1:0]   descriptor,
  input  logic [6:0]                        natts,
  input  logic [COLUMNS-1:0][5:0]           proj_attr,
  input  logic [3:0]                        proj_count,

  // tuples from the dispatcher
  input  logic                              tuple_valid,
  input  tuple_t                            tuple,
  output logic                              tuple_ready,
  output logic                              tuple_done,
  output logic                              tuple_done_buffer,

  // line fetch
  output logic                              read_valid,
  output line_addr_t                        read_addr,
  output logic [TAG_BITS-1:0]               read_tag,
  input  logic                              read_grant,
  input  logic [1:0]                        line_valid,
  input  logic [1:0][2:0]                   line_reader,
  input  logic [1:0][TAG_BITS-1:0]          line_tag,
  input  logic [1:0][STAMP_BITS-1:0]        line_stamp,
  input  logic [1:0][255:0]                 line_data,
  input  logic [STAMP_BITS-1:0]             cycle_stamp,
  output logic                              fetch_done,
  output logic [STAMP_BITS-1:0]             fetch_cycles,

  // writes to the crossbar
  output logic                              write_valid,
  output column_write_t                     write,
  input  logic                              write_ready,

  output logic                              idle,
  output logic                              stall,
  output logic                              tuple_malformed,
  output logic                              row_overflow
);

endmodule
