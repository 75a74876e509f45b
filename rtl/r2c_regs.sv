module r2c_regs
  import r2c_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // crossing from reg_clk
  input  logic                              request_flag,
  input  logic                              request_write,
  input  logic [7:0]                        request_addr,
  input  logic [31:0]                       request_wdata,
  output logic                              acknowledge_flag,
  output logic [31:0]                       response_rdata,
  output logic                              response_err,
  output logic                              irq_level,

  // configuration
  output logic                              enable,
  output logic [ATTRS-1:0][DESC_BITS-1:0]   descriptor,
  output logic [6:0]                        natts,
  output logic [COLUMNS-1:0][5:0]           proj_attr,
  output logic [3:0]                        proj_count,
  output logic [COLUMNS-1:0]                column_varlen,

  // status and events
  input  logic                              units_idle,
  input  logic                              page_accepted,
  input  logic                              page_rejected,
  input  logic                              pointer_malformed,
  input  logic [LANES-1:0]                  tuple_malformed,
  input  logic [LANES-1:0]                  row_overflow,
  input  logic                              chunk_sent,
  input  logic                              batch_end_sent,
  input  logic [1:0]                        buffer_release,
  input  logic [1:0]                        bank_busy,
  input  logic [LANES-1:0]                  lane_stall,
  input  logic                              drain_stall,
  input  logic [LANES-1:0]                  fetch_done,
  input  logic [LANES-1:0][STAMP_BITS-1:0]  fetch_cycles
);

endmodule
