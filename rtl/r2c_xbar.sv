module r2c_xbar
  import r2c_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic [LANES-1:0]           write_valid,
  input  column_write_t [LANES-1:0]  write,
  output logic [LANES-1:0]           write_ready,

  // one write port per buffer macro
  output logic [MACROS-1:0]          macro_write_valid,
  output logic [MACROS-1:0][7:0]     macro_write_addr,
  output logic [MACROS-1:0][127:0]   macro_write_data,
  input  logic [MACROS-1:0]          macro_write_grant,

  output logic [LANES-1:0]           row_done,
  output logic [LANES-1:0]           row_done_half,

  output logic                       idle
);

  localparam int QUEUE_DEPTH = 4;

  logic [LANES-1:0]              head_valid;
  column_write_t [LANES-1:0]     head;
  logic [LANES-1:0]              pop;
  logic [MACROS-1:0][LANES-1:0]  request;
  logic [MACROS-1:0][LANES-1:0]  grant;

  // lane queues
  for (genvar lane = 0; lane < LANES; lane++) begin : g_queue
    r2c_xbar_queue #(
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .push_valid (write_valid[lane]),
      .push_write (write[lane]),
      .push_ready (write_ready[lane]),
      .head_valid (head_valid[lane]),
      .head       (head[lane]),
      .pop        (pop[lane])
    );
  end

  // macro arbiters
  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        request[macro][lane] = head_valid[lane] & (head[lane].target == 4'(macro));
      end
    end
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_arbiter
    r2c_xbar_arbiter u_arbiter (
      .clk     (clk),
      .rst     (rst),
      .request (request[macro]),
      .taken   (macro_write_grant[macro]),
      .grant   (grant[macro])
    );
  end

  // macro ports
  // column and validity macros take only the low bits, so the rest is tied off
  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      macro_write_valid[macro] = |request[macro];
      macro_write_addr[macro] = '0;
      macro_write_data[macro] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (grant[macro][lane]) begin
          macro_write_addr[macro] = macro_write_addr[macro] | head[lane].addr;
          macro_write_data[macro] = macro_write_data[macro] | head[lane].data;
        end
      end
      if (macro < COLUMNS) begin
        macro_write_data[macro][127:64] = '0;
      end
      if (macro == VALID_MACRO) begin
        macro_write_data[macro][127:32] = '0;
      end
    end
  end

  // queue pops and row completion
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      pop[lane] = 1'b0;
      for (int macro = 0; macro < MACROS; macro++) begin
        pop[lane] = pop[lane] | grant[macro][lane] & macro_write_grant[macro];
      end
      row_done[lane] = pop[lane] & head[lane].row_end;
      row_done_half[lane] = head_valid[lane] & head[lane].addr[7];
    end
  end

  assign idle = ~|head_valid;

endmodule
