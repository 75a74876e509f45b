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

  logic [MACROS-1:0]      access;
  logic [MACROS-1:0][7:0] addr;

  // port muxes
  // the drain goes first on the column macros, the crossbar on the other two
  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      if (macro < COLUMNS) begin
        read_grant[macro] = read_valid[macro];
        write_grant[macro] = write_valid[macro] & ~read_valid[macro];
        addr[macro] = read_valid[macro] ? read_addr[macro] : write_addr[macro];
      end else begin
        read_grant[macro] = read_valid[macro] & ~write_valid[macro];
        write_grant[macro] = write_valid[macro];
        addr[macro] = write_valid[macro] ? write_addr[macro] : read_addr[macro];
      end
      access[macro] = read_valid[macro] | write_valid[macro];
    end
  end

  // column macros
  for (genvar macro = 0; macro < COLUMNS; macro++) begin : g_column
    logic [63:0] rdata;

    r2c_sram_256x64 u_sram (
      .clk    (clk),
      .enable (access[macro]),
      .write  (write_grant[macro]),
      .addr   (addr[macro]),
      .wdata  (write_data[macro][63:0]),
      .rdata  (rdata)
    );

    assign read_data[macro] = {64'b0, rdata};
  end

  // variable-length slots
  r2c_sram_256x128 u_varlen_sram (
    .clk    (clk),
    .enable (access[VARLEN_MACRO]),
    .write  (write_grant[VARLEN_MACRO]),
    .addr   (addr[VARLEN_MACRO]),
    .wdata  (write_data[VARLEN_MACRO]),
    .rdata  (read_data[VARLEN_MACRO])
  );

  // validity words
  logic [31:0] valid_rdata;

  r2c_sram_256x32 u_valid_sram (
    .clk    (clk),
    .enable (access[VALID_MACRO]),
    .write  (write_grant[VALID_MACRO]),
    .addr   (addr[VALID_MACRO]),
    .wdata  (write_data[VALID_MACRO][31:0]),
    .rdata  (valid_rdata)
  );

  assign read_data[VALID_MACRO] = {96'b0, valid_rdata};

endmodule
