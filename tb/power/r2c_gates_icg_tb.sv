`timescale 1ns/1ps

module r2c_gates_icg_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int   seed;
  int   errors = 0;
  int   checks = 0;
  int   pulses = 0;
  int   high_changes = 0;
  int   low_changes = 0;

  ICGx1_ASAP7_75t_L dut (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

  // 1.176 ns, in picoseconds so that the enable changes fall strictly between the clock edges
  localparam int HALF_PS = 588;

  always #(HALF_PS * 1ps) clk = ~clk;

  // what the latch held when the clock rose
  logic held = 1'b0;

  always @(posedge clk) begin
    held = enable | test_enable;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endtask

  // The gated clock follows the clock only in a high phase whose opening saw the enable or the
  // test enable, and never moves while the clock stands still.
  always @(clk or enable or test_enable or gated_clk) begin
    #0;
    checks++;
    if (gated_clk !== (clk & held)) begin
      fail($sformatf("gated clock %0b with clock %0b and latched enable %0b", gated_clk, clk, held));
    end
  end

  always @(posedge gated_clk) begin
    pulses++;
    if (clk !== 1'b1) begin
      fail("gated clock rose without the clock");
    end
  end

  always @(negedge gated_clk) begin
    if (clk !== 1'b0) begin
      fail("gated clock fell while the clock was high");
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    @(negedge clk);

    // random enable and test enable changes, inside either phase and away from its edges
    repeat (20000) begin
      int offset;
      @(clk);
      repeat ($urandom_range(1)) begin
        @(clk);
      end
      offset = 20 + $urandom_range(HALF_PS - 40);
      #(offset * 1ps);
      if ($urandom_range(3) == 0) begin
        test_enable = ~test_enable;
      end else begin
        enable = ~enable;
      end
      if (clk) begin
        high_changes++;
      end else begin
        low_changes++;
      end
    end
    @(negedge clk);

    $display("icg: %0d checks, %0d gated pulses, %0d enable changes in high phases and %0d in low phases",
             checks, pulses, high_changes, low_changes);
    if (pulses < 1000 || high_changes < 1000 || low_changes < 1000) begin
      fail("the run covered too little");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
