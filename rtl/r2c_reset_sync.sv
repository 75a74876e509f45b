module r2c_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  // plain flops: the kit's scan flops have no asynchronous reset
  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1_n <= rst_n;
    stage2_n <= stage1_n;
  end

  assign rst = ~stage2_n;

endmodule
