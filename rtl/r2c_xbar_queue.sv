module r2c_xbar_queue
  import r2c_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          push_valid,
  input  column_write_t push_write,
  output logic          push_ready,

  output logic          head_valid,
  output column_write_t head,
  input  logic          pop
);

  // only slot writes use data bits 127:64, and a row has one slot write, so
  // those bits wait in a queue of two beside the main one
  localparam int SLOT_DEPTH = 2;
  localparam int MAIN_WIDTH = 4 + 8 + 64 + 1;

  logic                  push;
  logic                  main_full;
  logic                  slot_full;
  logic [MAIN_WIDTH-1:0] main_head;
  logic [63:0]           slot_head;

  assign push_ready = ~main_full & ~slot_full;
  assign push = push_valid & push_ready;

  r2c_xbar_fifo #(
    .WIDTH (MAIN_WIDTH),
    .DEPTH (DEPTH)
  ) u_main (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (push),
    .push_data  ({push_write.target, push_write.addr, push_write.data[63:0], push_write.row_end}),
    .full       (main_full),
    .head_valid (head_valid),
    .head       (main_head),
    .pop        (pop)
  );

  r2c_xbar_fifo #(
    .WIDTH (64),
    .DEPTH (SLOT_DEPTH)
  ) u_slot (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (push & (push_write.target == 4'(VARLEN_MACRO))),
    .push_data  (push_write.data[127:64]),
    .full       (slot_full),
    .head_valid (),
    .head       (slot_head),
    .pop        (pop & (head.target == 4'(VARLEN_MACRO)))
  );

  assign head.target = main_head[76:73];
  assign head.addr = main_head[72:65];
  assign head.data = {slot_head, main_head[64:1]};
  assign head.row_end = main_head[0];

endmodule
