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

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_stamp <= '0;
    end else begin
      cycle_stamp <= cycle_stamp + 1'b1;
    end
  end

  // even and odd line banks
  logic [1:0][READERS-1:0] bank_grant;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    r2c_page_store_bank #(
      .BANK (1'(bank))
    ) u_bank (
      .clk          (clk),
      .rst          (rst),
      .cycle_stamp  (cycle_stamp),
      .write_valid  (write_valid[bank]),
      .write_urgent (write_urgent[bank]),
      .write_addr   (write_addr[bank]),
      .write_data   (write_data[bank]),
      .write_ready  (write_ready[bank]),
      .read_valid   (read_valid),
      .read_addr    (read_addr),
      .read_tag     (read_tag),
      .read_grant   (bank_grant[bank]),
      .line_valid   (line_valid[bank]),
      .line_reader  (line_reader[bank]),
      .line_tag     (line_tag[bank]),
      .line_stamp   (line_stamp[bank]),
      .line_data    (line_data[bank]),
      .busy         (bank_busy[bank])
    );
  end

  assign read_grant = bank_grant[0] | bank_grant[1];

endmodule
