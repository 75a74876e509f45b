module r2c_skid #(
  parameter int WIDTH = 258,
  parameter int RESET_BITS = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             load_main;
  logic             load_spare;
  logic             main_clk;
  logic             spare_clk;

  assign load_main = (~out_valid | out_ready) & (spare_valid | in_valid & in_ready);
  assign load_spare = in_valid & in_ready & out_valid & ~out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (~out_valid | out_ready) begin
        out_valid <= spare_valid | in_valid & in_ready;
      end
      if (load_spare) begin
        spare_valid <= 1'b1;
      end else if (out_ready) begin
        spare_valid <= 1'b0;
      end
      in_ready <= ~load_spare & (out_ready | ~spare_valid);
    end
  end

  // data registers
  r2c_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (load_main),
    .force_open  (rst),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  r2c_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (load_spare),
    .force_open  (rst),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  // the gates are the load enables, so the valid inputs reach only them
  logic [WIDTH-1:0] next_data;

  assign next_data = spare_valid ? spare_data : in_data;

  always_ff @(posedge main_clk) begin
    out_data[WIDTH-RESET_BITS-1:0] <= next_data[WIDTH-RESET_BITS-1:0];
  end

  // top bits are control flags, known from reset on
  if (RESET_BITS > 0) begin : g_control
    always_ff @(posedge main_clk) begin
      if (rst) begin
        out_data[WIDTH-1:WIDTH-RESET_BITS] <= '0;
      end else begin
        out_data[WIDTH-1:WIDTH-RESET_BITS] <= next_data[WIDTH-1:WIDTH-RESET_BITS];
      end
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
