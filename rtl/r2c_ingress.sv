module r2c_ingress
  import r2c_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 enable,

  // page stream, straight from the ports
  input  logic [255:0]         page_tdata,
  input  logic                 page_tvalid,
  input  logic                 page_tlast,
  input  logic                 page_tuser,
  output logic                 page_tready,

  // page store writes, one queue per bank (0 even lines, 1 odd lines)
  output logic [1:0]           store_write_valid,
  output logic [1:0]           store_write_urgent,
  output logic [1:0][7:0]      store_write_addr,
  output logic [1:0][255:0]    store_write_data,
  input  logic [1:0]           store_write_ready,

  // page-done tokens, in page order
  output logic                 token_valid,
  output token_t               token,
  input  logic                 token_ready,

  // page buffer released by the dispatcher
  input  logic [1:0]           buffer_release,

  output logic                 idle,
  output logic                 page_accepted,
  output logic                 page_rejected
);

endmodule
