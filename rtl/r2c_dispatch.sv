module r2c_dispatch
  import r2c_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  // page-done tokens from ingress
  input  logic                       token_valid,
  input  token_t                     token,
  output logic                       token_ready,
  output logic [1:0]                 buffer_release,

  // line-pointer reads
  output logic                       read_valid,
  output line_addr_t                 read_addr,
  output logic [TAG_BITS-1:0]        read_tag,
  input  logic                       read_grant,
  input  logic [1:0]                 line_valid,
  input  logic [1:0][2:0]            line_reader,
  input  logic [1:0][TAG_BITS-1:0]   line_tag,
  input  logic [1:0][255:0]          line_data,

  // tuple assignment to lanes
  output logic [LANES-1:0]           tuple_valid,
  output tuple_t                     tuple,
  input  logic [LANES-1:0]           tuple_ready,
  input  logic [LANES-1:0]           tuple_done,
  input  logic [LANES-1:0]           tuple_done_buffer,

  // rows whose writes have all reached the buffer macros
  input  logic [LANES-1:0]           row_done,
  input  logic [LANES-1:0]           row_done_half,

  // chunk halves to the drain
  output logic                       half_valid,
  output half_t                      half_info,
  input  logic                       half_ready,
  input  logic [1:0]                 half_drained,

  output logic                       idle,
  output logic                       pointer_malformed
);

endmodule
