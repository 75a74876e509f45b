--- b/rtl/r2c.sv
+++ c/rtl/r2c.sv
@@ -192,7 +192,7 @@
   logic [STAMP_BITS-1:0]              cycle_stamp;
 
   r2c_page_store #(
-    .GATE_MEMORIES (1'b1)
+    .GATE_CLOCKS (1'b1)
   ) u_page_store (
     .clk          (core_clk),
     .rst          (core_rst),
@@ -228,9 +228,12 @@
   logic             half_ready;
   logic [1:0]       half_drained;
 
-  r2c_dispatch u_dispatch (
+  r2c_dispatch #(
+    .GATE_CLOCKS (1'b1)
+  ) u_dispatch (
     .clk               (core_clk),
     .rst               (core_rst),
+    .scan_en           (scan_en),
     .token_valid       (token_valid),
     .token             (token),
     .token_ready       (token_ready),
--- b/rtl/r2c_dispatch.sv
+++ c/rtl/r2c_dispatch.sv
@@ -1,8 +1,13 @@
 module r2c_dispatch
   import r2c_pkg::*;
-(
+#(
+  // GATE_CLOCKS puts the pointer line behind a clock gate of its own. It is off by default, so that
+  // the dispatcher alone builds without the clock gate's files; the top sets it.
+  parameter bit GATE_CLOCKS = 1'b0
+) (
   input  logic                       clk,
   input  logic                       rst,
+  input  logic                       scan_en,
 
   // page-done tokens from ingress
   input  logic                       token_valid,
@@ -129,6 +134,24 @@
     if (token_take) begin
       current <= token;
     end
+  end
+
+  // pointer line, loaded on a line's arrival alone
+  logic line_clk;
+
+  if (GATE_CLOCKS) begin : g_line_gate
+    r2c_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (line_arrival),
+      .force_open  (1'b0),
+      .test_enable (scan_en),
+      .gated_clk   (line_clk)
+    );
+  end else begin : g_line_free
+    assign line_clk = clk;
+  end
+
+  always_ff @(posedge line_clk) begin
     if (line_arrival) begin
       pointer_line <= line_data[line_bank];
     end
--- b/rtl/r2c_lane.sv
+++ c/rtl/r2c_lane.sv
@@ -274,6 +274,7 @@
   r2c_lane_row u_row (
     .clk             (clk),
     .rst             (rst),
+    .scan_en         (scan_en),
     .push            (push),
     .push_cancel     (push_cancel),
     .push_ready      (push_ready),
--- b/rtl/r2c_lane_row.sv
+++ c/rtl/r2c_lane_row.sv
@@ -3,6 +3,7 @@
 (
   input  logic                 clk,
   input  logic                 rst,
+  input  logic                 scan_en,
 
   // jobs from the walk
   input  logic                 push,
@@ -228,7 +229,6 @@
       present_bits <= 8'd0;
       overflow <= 1'b0;
       malformed <= 1'b0;
-      slot_bytes <= 128'd0;
     end else if (load_column) begin
       column <= column + 3'd1;
       present_bits[column] <= head.present;
@@ -236,11 +236,29 @@
       malformed <= malformed | head.malformed;
       if (head.varlen & fits) begin
         used <= used_after[4:0];
-        slot_bytes <= slot_bytes | slot_insert;
       end
     end
   end
 
+  // slot bytes, clocked only when a row ends or a variable-length column loads
+  logic slot_clk;
+
+  r2c_clock_gate u_slot_gate (
+    .clk         (clk),
+    .enable      (load_validity | load_column & head.varlen),
+    .force_open  (rst),
+    .test_enable (scan_en),
+    .gated_clk   (slot_clk)
+  );
+
+  always_ff @(posedge slot_clk) begin
+    if (rst | load_validity) begin
+      slot_bytes <= 128'd0;
+    end else if (load_column & head.varlen & fits) begin
+      slot_bytes <= slot_bytes | slot_insert;
+    end
+  end
+
   // tail writes after the last column
   always_ff @(posedge clk) begin
     if (rst) begin
--- b/rtl/r2c_page_store.sv
+++ c/rtl/r2c_page_store.sv
@@ -1,9 +1,10 @@
 module r2c_page_store
   import r2c_pkg::*;
 #(
-  // GATE_MEMORIES gives each of the four macros a clock gate of its own. It is off by default, so
-  // that the page store alone builds without the clock gate's files; the top sets it.
-  parameter bit GATE_MEMORIES = 1'b0
+  // GATE_CLOCKS gives each of the four macros and the banks' data registers clock gates of their
+  // own. It is off by default, so that the page store alone builds without the clock gate's files;
+  // the top sets it.
+  parameter bit GATE_CLOCKS = 1'b0
 ) (
   input  logic                          clk,
   input  logic                          rst,
@@ -46,8 +47,8 @@
 
   for (genvar bank = 0; bank < 2; bank++) begin : g_bank
     r2c_page_store_bank #(
-      .BANK          (1'(bank)),
-      .GATE_MEMORIES (GATE_MEMORIES)
+      .BANK        (1'(bank)),
+      .GATE_CLOCKS (GATE_CLOCKS)
     ) u_bank (
       .clk          (clk),
       .rst          (rst),
--- b/rtl/r2c_page_store_bank.sv
+++ c/rtl/r2c_page_store_bank.sv
@@ -2,8 +2,8 @@
   import r2c_pkg::*;
 #(
   parameter logic BANK = 1'b0,
-  // GATE_MEMORIES gives each macro a clock gate of its own (the top sets it)
-  parameter bit   GATE_MEMORIES = 1'b0
+  // GATE_CLOCKS gives each macro and the data registers clock gates of their own
+  parameter bit   GATE_CLOCKS = 1'b0
 ) (
   input  logic                             clk,
   input  logic                             rst,
@@ -121,9 +121,23 @@
     access_stamp <= cycle_stamp;
   end
 
-  // The write data register follows the queue head in every cycle, which saves a load enable on
-  // 256 bits. The macros use it only in the cycle after a write grant.
-  always_ff @(posedge clk) begin
+  // The write data register loads on a write grant alone, behind a gate of its own. The macros use it
+  // only in the cycle after a write grant.
+  logic data_clk;
+
+  if (GATE_CLOCKS) begin : g_data_gate
+    r2c_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (write_take),
+      .force_open  (1'b0),
+      .test_enable (scan_en),
+      .gated_clk   (data_clk)
+    );
+  end else begin : g_data_free
+    assign data_clk = clk;
+  end
+
+  always_ff @(posedge data_clk) begin
     access_data <= write_data;
   end
 
@@ -133,7 +147,7 @@
   logic [127:0] high_rdata;
 
   r2c_sram_256x128 #(
-    .GATED (GATE_MEMORIES)
+    .GATED (GATE_CLOCKS)
   ) u_low (
     .clk         (clk),
     .test_enable (scan_en),
@@ -145,7 +159,7 @@
   );
 
   r2c_sram_256x128 #(
-    .GATED (GATE_MEMORIES)
+    .GATED (GATE_CLOCKS)
   ) u_high (
     .clk         (clk),
     .test_enable (scan_en),
@@ -177,6 +191,21 @@
   end
 
   // cycle 3, line register to the readers
+  // The line loads only on a fetch, behind its own gate; readers take it only while line_valid is set.
+  logic line_clk;
+
+  if (GATE_CLOCKS) begin : g_line_gate
+    r2c_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (fetch_valid),
+      .force_open  (1'b0),
+      .test_enable (scan_en),
+      .gated_clk   (line_clk)
+    );
+  end else begin : g_line_free
+    assign line_clk = clk;
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       line_valid <= 1'b0;
@@ -185,7 +214,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge line_clk) begin
     line_reader <= fetch_reader;
     line_tag <= fetch_tag;
     line_stamp <= fetch_stamp;
