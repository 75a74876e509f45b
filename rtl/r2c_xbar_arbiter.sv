module r2c_xbar_arbiter
  import r2c_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic [LANES-1:0] request,
  input  logic             taken,
  output logic [LANES-1:0] grant
);

  // lanes after the last winner go first
  logic [LANES-1:0] after_last;
  logic [LANES-1:0] request_after;
  logic [LANES-1:0] grant_after;
  logic [LANES-1:0] grant_any;
  logic [LANES-1:0] after_grant;

  assign request_after = request & after_last;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      grant_after[lane] = request_after[lane];
      grant_any[lane] = request[lane];
      for (int lower = 0; lower < lane; lower++) begin
        grant_after[lane] = grant_after[lane] & ~request_after[lower];
        grant_any[lane] = grant_any[lane] & ~request[lower];
      end
    end
    grant = (|request_after) ? grant_after : grant_any;
  end

  // priority update
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      after_grant[lane] = 1'b0;
      for (int lower = 0; lower < lane; lower++) begin
        after_grant[lane] = after_grant[lane] | grant[lower];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      after_last <= '0;
    end else if (taken) begin
      after_last <= after_grant;
    end
  end

endmodule
