module r2c_lane_window
  import r2c_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // bank line registers
  input  logic [1:0]                 line_valid,
  input  logic [1:0][2:0]            line_reader,
  input  logic [1:0][TAG_BITS-1:0]   line_tag,
  input  logic [1:0][STAMP_BITS-1:0] line_stamp,
  input  logic [1:0][255:0]          line_data,
  input  logic [STAMP_BITS-1:0]      cycle_stamp,
  output logic                       fill_valid,
  output logic [1:0]                 fill_slot,
  output logic                       fetch_done,
  output logic [STAMP_BITS-1:0]      fetch_cycles,

  // read port
  input  logic [6:0]                 read_index,
  output logic [127:0]               read_pair,
  output logic [63:0]                read_bytes
);

  logic [1:0]   mine;
  logic         bank;
  logic [255:0] fill_data;
  logic [3:0]   slot_clk;
  logic [1023:0] ring;

  // line returns for this lane
  assign mine[0] = line_valid[0] & (line_reader[0] == 3'(INDEX));
  assign mine[1] = line_valid[1] & (line_reader[1] == 3'(INDEX));
  assign bank = ~mine[0];
  assign fill_valid = mine[0] | mine[1];
  assign fill_slot = line_tag[bank][1:0];
  assign fill_data = line_data[bank];
  assign fetch_done = fill_valid;
  assign fetch_cycles = cycle_stamp - line_stamp[bank];

  // slots
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    r2c_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_valid & (fill_slot == 2'(slot))),
      .force_open  (rst),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slot])
    );

    logic [255:0] data;

    always_ff @(posedge slot_clk[slot]) begin
      data <= fill_data;
    end

    assign ring[256 * slot +: 256] = data;
  end

  // two adjacent 8-byte words by a rotate of the ring, then the byte shift
  logic [1087:0] ring_wrap;
  logic [575:0]  rotate_half;
  logic [319:0]  rotate_quarter;
  logic [191:0]  rotate_line;
  logic [87:0]   shift_word;
  logic [71:0]   shift_half;

  assign ring_wrap = {ring[63:0], ring};
  assign rotate_half = read_index[6] ? ring_wrap[512 +: 576] : ring_wrap[575:0];
  assign rotate_quarter = read_index[5] ? rotate_half[256 +: 320] : rotate_half[319:0];
  assign rotate_line = read_index[4] ? rotate_quarter[128 +: 192] : rotate_quarter[191:0];
  assign read_pair = read_index[3] ? rotate_line[64 +: 128] : rotate_line[127:0];
  assign shift_word = read_index[2] ? read_pair[119:32] : read_pair[87:0];
  assign shift_half = read_index[1] ? shift_word[87:16] : shift_word[71:0];
  assign read_bytes = read_index[0] ? shift_half[71:8] : shift_half[63:0];

endmodule
