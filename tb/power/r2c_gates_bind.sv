`timescale 1ns/1ps

package r2c_gates_pkg;
  int macro_edges = 0;
  int macro_stopped = 0;
  int macro_instances = 0;
  int macro_errors = 0;
  int write_data_checks = 0;
  int line_checks = 0;
  int bank_instances = 0;
  int slot_checks = 0;
  int slot_writes = 0;
  int row_instances = 0;
  int pointer_checks = 0;
  int dispatch_instances = 0;
  int errors = 0;

  function automatic void report(input string where, input string message);
    errors++;
    if (errors <= 20) begin
      $display("GATE CHECK FAIL %0.3f ns %s: %s", $realtime, where, message);
    end
  endfunction
endpackage

// a gated macro clock pulses exactly in the cycles whose enable, or scan_en, its latch held
module r2c_gates_macro_check #(
  parameter bit GATED = 1'b0
) (
  input logic clk,
  input logic test_enable,
  input logic enable,
  input logic macro_clk
);
  import r2c_gates_pkg::*;

  logic expect_edge = 1'b0;
  logic seen_edge = 1'b0;
  int   cycles = 0;

  initial begin
    if (GATED) begin
      macro_instances++;
    end
  end

  always @(posedge clk) begin
    expect_edge = enable | test_enable | ~GATED;
  end

  always @(posedge macro_clk) begin
    seen_edge = 1'b1;
  end

  always @(negedge clk) begin
    cycles++;
    if (GATED && cycles > 3) begin
      if (seen_edge !== expect_edge) begin
        report($sformatf("%m"), $sformatf("macro clock edge %0b, latch enable %0b", seen_edge, expect_edge));
      end
      if (seen_edge) begin
        macro_edges++;
      end else begin
        macro_stopped++;
      end
    end
    seen_edge = 1'b0;
  end
endmodule

// The bank's write data and line registers are compared with release 1.4's, which loaded in every
// cycle, in the cycles in which the macros and the readers use them.
module r2c_gates_bank_check (
  input logic          clk,
  input logic          access_valid,
  input logic          access_write,
  input logic [255:0]  write_data,
  input logic [255:0]  access_data,
  input logic [2:0]    fetch_reader,
  input logic [3:0]    fetch_tag,
  input logic [3:0]    fetch_stamp,
  input logic [127:0]  low_rdata,
  input logic [127:0]  high_rdata,
  input logic          line_valid,
  input logic [2:0]    line_reader,
  input logic [3:0]    line_tag,
  input logic [3:0]    line_stamp,
  input logic [255:0]  line_data
);
  import r2c_gates_pkg::*;

  logic [255:0] free_access_data;
  logic [2:0]   free_reader;
  logic [3:0]   free_tag;
  logic [3:0]   free_stamp;
  logic [255:0] free_line;

  initial begin
    bank_instances++;
  end

  always @(posedge clk) begin
    free_access_data <= write_data;
    free_reader <= fetch_reader;
    free_tag <= fetch_tag;
    free_stamp <= fetch_stamp;
    free_line <= {high_rdata, low_rdata};
  end

  int cycles = 0;

  always @(negedge clk) begin
    cycles++;
    if (cycles > 3 && access_valid === 1'b1 && access_write === 1'b1) begin
      write_data_checks++;
      if (access_data !== free_access_data) begin
        report($sformatf("%m"), "write data register differs from a register loaded in every cycle");
      end
    end
    if (cycles > 3 && line_valid === 1'b1) begin
      line_checks++;
      if (line_data !== free_line || line_reader !== free_reader || line_tag !== free_tag || line_stamp !== free_stamp) begin
        report($sformatf("%m"), "line register differs from a register loaded in every cycle");
      end
    end
  end
endmodule

// slot bytes against release 1.4's logic on the free clock
module r2c_gates_slot_check (
  input logic         clk,
  input logic         rst,
  input logic         load_validity,
  input logic         load_column,
  input logic         head_varlen,
  input logic         fits,
  input logic [127:0] slot_insert,
  input logic [127:0] slot_bytes,
  input logic         out_slot,
  input logic         write_valid,
  input logic         write_ready
);
  import r2c_gates_pkg::*;

  logic [127:0] free_slot_bytes;
  logic         reset_seen = 1'b0;

  initial begin
    row_instances++;
  end

  always @(posedge clk) begin
    if (rst | load_validity) begin
      free_slot_bytes <= 128'd0;
    end else if (load_column & head_varlen & fits) begin
      free_slot_bytes <= free_slot_bytes | slot_insert;
    end
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always @(negedge clk) begin
    if (reset_seen && !rst) begin
      slot_checks++;
      if (slot_bytes !== free_slot_bytes) begin
        report($sformatf("%m"), "slot bytes differ from release 1.4's");
      end
      if (out_slot && write_valid && write_ready) begin
        slot_writes++;
      end
    end
  end
endmodule

// pointer line against a register on the free clock, in the cycles in which the scan reads it
module r2c_gates_pointer_check (
  input logic             clk,
  input logic             line_arrival,
  input logic             line_bank,
  input logic [1:0][255:0] line_data,
  input logic [255:0]     pointer_line,
  input logic             scan
);
  import r2c_gates_pkg::*;

  logic [255:0] free_pointer_line;

  initial begin
    dispatch_instances++;
  end

  always @(posedge clk) begin
    if (line_arrival) begin
      free_pointer_line <= line_data[line_bank];
    end
  end

  logic arrival_seen = 1'b0;

  always @(negedge clk) begin
    if (line_arrival === 1'b1) begin
      arrival_seen = 1'b1;
    end
    if (arrival_seen && scan === 1'b1) begin
      pointer_checks++;
      if (pointer_line !== free_pointer_line) begin
        report($sformatf("%m"), "pointer line differs where the scan reads it");
      end
    end
  end
endmodule

module r2c_gates_summary;
  import r2c_gates_pkg::*;

  final begin
    $display("gates: %0d gated macros, %0d macro edges, %0d stopped macro cycles", macro_instances, macro_edges,
             macro_stopped);
    if (bank_instances + row_instances + dispatch_instances > 0) begin
      $display("gates: %0d write data and %0d line checks in %0d banks, %0d slot checks (%0d slot writes) in %0d lanes, %0d pointer checks",
               write_data_checks, line_checks, bank_instances, slot_checks, slot_writes, row_instances, pointer_checks);
    end
    if (macro_instances == 0 || macro_stopped == 0) begin
      report("summary", "no gated macro was seen stopped");
    end
    if (bank_instances > 0 && (line_checks == 0 || write_data_checks == 0)) begin
      report("summary", "the bank checks saw no line or write");
    end
    if (row_instances > 0 && slot_writes == 0) begin
      report("summary", "the slot checks saw no slot write");
    end
    if (errors != 0) begin
      $display("GATE CHECK FAIL %0d errors", errors);
    end
  end
endmodule

bind r2c_sram_256x128 r2c_gates_macro_check #(.GATED(GATED)) u_gates_check (
  .clk (clk), .test_enable (test_enable), .enable (enable), .macro_clk (macro_clk));
bind r2c_sram_256x64 r2c_gates_macro_check #(.GATED(GATED)) u_gates_check (
  .clk (clk), .test_enable (test_enable), .enable (enable), .macro_clk (macro_clk));
bind r2c_sram_256x32 r2c_gates_macro_check #(.GATED(GATED)) u_gates_check (
  .clk (clk), .test_enable (test_enable), .enable (enable), .macro_clk (macro_clk));
bind r2c_column_store r2c_gates_summary u_gates_summary ();
