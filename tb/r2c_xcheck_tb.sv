module r2c_xcheck_tb;

  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [255:0] page_tdata = '0;
  logic         page_tvalid = 1'b0;
  logic         page_tlast = 1'b0;
  logic         page_tuser = 1'b0;
  logic         page_tready;
  logic [255:0] chunk_tdata;
  logic         chunk_tvalid;
  logic         chunk_tlast;
  logic         chunk_tready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         reg_ack;
  logic         reg_err;
  logic         reg_irq;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  r2c dut (.*);

  // clocks, reg_clk started off the core_clk grid
  always #0.588 core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // resets for 8 cycles of reg_clk, released apart
  initial begin
    #80.4;
    core_rst_n = 1'b1;
    #13.7;
    reg_rst_n = 1'b1;
  end

  logic checking = 1'b0;
  int unknown[string];
  realtime first[string];

  task automatic judge(input string name, input logic value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        first[name] = $realtime;
      end
      unknown[name]++;
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      judge("page_tready", page_tready);
      judge("chunk_tvalid", chunk_tvalid);
      judge("chunk_tlast", chunk_tlast);
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      judge("reg_ack", reg_ack);
      judge("reg_err", reg_err);
      judge("reg_irq", reg_irq);
    end
  end

  // both synchronisers and the handshake settle within 10 cycles of reg_clk
  initial begin
    #200;
    checking = 1'b1;
    #1000;
    checking = 1'b0;
    foreach (unknown[name]) begin
      $display("XCHECK %s unknown in %0d samples, first at %0.3f ns", name, unknown[name], first[name]);
    end
    if (unknown.num() == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $error("control output unknown after reset");
    end
    $finish;
  end

endmodule
