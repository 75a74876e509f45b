module r2c_drain
  import r2c_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic [3:0]                 proj_count,
  input  logic [COLUMNS-1:0]         column_varlen,

  // closed chunk halves
  input  logic                       half_valid,
  input  half_t                      half_info,
  output logic                       half_ready,
  output logic [1:0]                 half_drained,

  // buffer macro reads
  output logic [MACROS-1:0]          read_valid,
  output logic [MACROS-1:0][7:0]     read_addr,
  input  logic [MACROS-1:0]          read_grant,
  input  logic [MACROS-1:0][127:0]   read_data,

  // chunk stream, straight to the ports
  output logic [255:0]               chunk_tdata,
  output logic                       chunk_tvalid,
  output logic                       chunk_tlast,
  input  logic                       chunk_tready,

  output logic                       idle,
  output logic                       stall,
  output logic                       chunk_sent,
  output logic                       batch_end_sent
);

endmodule
