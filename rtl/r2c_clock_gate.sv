module r2c_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic force_open,
  input  logic test_enable,
  output logic gated_clk
);

  // held open in reset so that synchronous resets reach the registers behind it
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable | force_open),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
