`timescale 1ns/1ps

module r2c_scan_tb;

  // CHAINS, SHIFTS, CHAIN_LENGTH, CHAIN_INVERTS and CHAIN_ON_REG_CLK
  `include "scan_chains.svh"

  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
  logic [255:0] page_tdata = '0;
  logic         page_tvalid = 1'b0;
  logic         page_tlast = 1'b0;
  logic         page_tuser = 1'b0;
  logic         page_tready;
  logic [255:0] chunk_tdata;
  logic         chunk_tvalid;
  logic         chunk_tlast;
  logic         chunk_tready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         reg_ack;
  logic         reg_err;
  logic         reg_irq;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  r2c dut (.*);

  // both clocks at 10 ns in shift
  always #5 core_clk = ~core_clk;
  always #5 reg_clk = ~reg_clk;

  logic [CHAINS-1:0] chain_done = '0;
  int                chain_errors [CHAINS];
  int                chain_unknown [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire         chain_clk = CHAIN_ON_REG_CLK[chain] ? reg_clk : core_clk;
    logic [31:0] state = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
    logic        sent [SHIFTS];
    logic        expected;
    int          compared = 0;

    // scan_in changes on the falling edge and scan_out is read there, after each shift
    initial begin
      chain_errors[chain] = 0;
      chain_unknown[chain] = 0;
      for (int shift = 0; shift < SHIFTS; shift++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        sent[shift] = state[0];
        scan_in[chain] = state[0];
        @(posedge chain_clk);
        @(negedge chain_clk);
        if (shift + 1 >= CHAIN_LENGTH[chain]) begin
          expected = sent[shift + 1 - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
          compared++;
          if ($isunknown(scan_out[chain]) || scan_out[chain] !== expected) begin
            if (chain_errors[chain] < 4) begin
              $display("SCAN chain %0d: shift %0d, scan_out %b, expected %b", chain, shift + 1, scan_out[chain], expected);
            end
            chain_errors[chain]++;
            chain_unknown[chain] += int'($isunknown(scan_out[chain]));
          end
        end
      end
      if (chain_errors[chain] == 0) begin
        $display("SCAN chain %0d PASS: %0d flops, %0d shifts, %0d bits compared", chain, CHAIN_LENGTH[chain], SHIFTS, compared);
      end else begin
        $display("SCAN chain %0d FAIL: %0d flops, %0d of %0d bits wrong, %0d of them unknown", chain, CHAIN_LENGTH[chain],
                 chain_errors[chain], compared, chain_unknown[chain]);
      end
      chain_done[chain] = 1'b1;
    end
  end

  initial begin
    int failed;
    wait (&chain_done);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_errors[chain] != 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d chains", failed);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
