module r2c_shares_top;

  timeunit 1ns;
  timeprecision 1ps;

  r2c_tb bench ();
  r2c_shares_monitor monitor ();

endmodule
