module r2c_regs_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 clear,
  input  logic [STEP_BITS-1:0] step,
  output logic [31:0]          count
);

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      count <= '0;
    end else begin
      count <= count + 32'(step);
    end
  end

endmodule
