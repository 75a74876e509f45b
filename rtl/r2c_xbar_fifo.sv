module r2c_xbar_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,

  output logic             head_valid,
  output logic [WIDTH-1:0] head,
  input  logic             pop
);

  // entry 0 is the head, so readers see flop outputs only
  logic [DEPTH-1:0]            occupied;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0]            free_after_pop;
  logic [DEPTH-1:0]            take_input;
  logic [DEPTH-1:0]            shift_down;
  logic [DEPTH-1:0]            load;
  logic [DEPTH-1:0]            entry_clk;

  assign full = occupied[DEPTH-1];
  assign head_valid = occupied[0];
  assign head = entry[0];

  // slot selection
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      if (e == DEPTH - 1) begin
        free_after_pop[e] = pop | ~occupied[e];
        shift_down[e] = 1'b0;
      end else begin
        free_after_pop[e] = pop ? ~occupied[e+1] : ~occupied[e];
        shift_down[e] = pop & occupied[e+1];
      end
    end
    for (int e = 0; e < DEPTH; e++) begin
      if (e == 0) begin
        take_input[e] = push & free_after_pop[e];
      end else begin
        take_input[e] = push & free_after_pop[e] & ~free_after_pop[e-1];
      end
    end
    load = take_input | shift_down;
  end

  // occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      occupied <= '0;
    end else if (pop) begin
      occupied <= (occupied >> 1) | take_input;
    end else begin
      occupied <= occupied | take_input;
    end
  end

  // entry registers
  // the gate is the load enable, so the entries carry no hold mux, and the
  // data select uses occupancy alone to keep the grant off 77 mux selects
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    r2c_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[e]),
      .force_open  (rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    if (e == DEPTH - 1) begin : g_last
      always_ff @(posedge entry_clk[e]) begin
        entry[e] <= push_data;
      end
    end else begin : g_inner
      always_ff @(posedge entry_clk[e]) begin
        entry[e] <= occupied[e+1] ? entry[e+1] : push_data;
      end
    end
  end

endmodule
