module r2c_power_tb;

  timeunit 1ns;
  timeprecision 1ps;

  r2c_tb bench ();

  // the nets of the flat netlist, one level under the bench's instance of the block
  initial begin
    string path;
    if ($value$plusargs("power_vcd=%s", path)) begin
      $dumpfile(path);
      $dumpvars(1, bench.dut);
    end
  end

endmodule
