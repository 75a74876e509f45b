module r2c_page_store
  import r2c_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // writes from ingress, per bank
  input  logic [1:0]                    write_valid,
  input  logic [1:0]                    write_urgent,
  input  logic [1:0][7:0]               write_addr,
  input  logic [1:0][255:0]             write_data,
  output logic [1:0]                    write_ready,

  // line reads: lanes 0 to LANES-1, then the dispatcher
  input  logic [READERS-1:0]            read_valid,
  input  line_addr_t [READERS-1:0]      read_addr,
  input  logic [READERS-1:0][TAG_BITS-1:0] read_tag,
  output logic [READERS-1:0]            read_grant,

  // line registers, one per bank, broadcast to every reader
  output logic [1:0]                    line_valid,
  output logic [1:0][2:0]               line_reader,
  output logic [1:0][TAG_BITS-1:0]      line_tag,
  output logic [1:0][STAMP_BITS-1:0]    line_stamp,
  output logic [1:0][255:0]             line_data,
  output logic [STAMP_BITS-1:0]         cycle_stamp,

  output logic [1:0]                    bank_busy
);

endmodule
