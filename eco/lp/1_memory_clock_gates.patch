--- a/rtl/r2c.sv
+++ b/rtl/r2c.sv
@@ -191,9 +191,12 @@
   logic [1:0][255:0]                  line_data;
   logic [STAMP_BITS-1:0]              cycle_stamp;
 
-  r2c_page_store u_page_store (
+  r2c_page_store #(
+    .GATE_MEMORIES (1'b1)
+  ) u_page_store (
     .clk          (core_clk),
     .rst          (core_rst),
+    .scan_en      (scan_en),
     .write_valid  (store_write_valid),
     .write_urgent (store_write_urgent),
     .write_addr   (store_write_addr),
@@ -326,6 +329,7 @@
 
   r2c_column_store u_column_store (
     .clk         (core_clk),
+    .scan_en     (scan_en),
     .write_valid (macro_write_valid),
     .write_addr  (macro_write_addr),
     .write_data  (macro_write_data),
--- a/rtl/r2c_column_store.sv
+++ b/rtl/r2c_column_store.sv
@@ -2,6 +2,7 @@
   import r2c_pkg::*;
 (
   input  logic                       clk,
+  input  logic                       scan_en,
 
   // crossbar writes
   input  logic [MACROS-1:0]          write_valid,
@@ -40,38 +41,47 @@
   for (genvar macro = 0; macro < COLUMNS; macro++) begin : g_column
     logic [63:0] rdata;
 
-    r2c_sram_256x64 u_sram (
-      .clk    (clk),
-      .enable (access[macro]),
-      .write  (write_grant[macro]),
-      .addr   (addr[macro]),
-      .wdata  (write_data[macro][63:0]),
-      .rdata  (rdata)
+    r2c_sram_256x64 #(
+      .GATED (1'b1)
+    ) u_sram (
+      .clk         (clk),
+      .test_enable (scan_en),
+      .enable      (access[macro]),
+      .write       (write_grant[macro]),
+      .addr        (addr[macro]),
+      .wdata       (write_data[macro][63:0]),
+      .rdata       (rdata)
     );
 
     assign read_data[macro] = {64'b0, rdata};
   end
 
   // variable-length slots
-  r2c_sram_256x128 u_varlen_sram (
-    .clk    (clk),
-    .enable (access[VARLEN_MACRO]),
-    .write  (write_grant[VARLEN_MACRO]),
-    .addr   (addr[VARLEN_MACRO]),
-    .wdata  (write_data[VARLEN_MACRO]),
-    .rdata  (read_data[VARLEN_MACRO])
+  r2c_sram_256x128 #(
+    .GATED (1'b1)
+  ) u_varlen_sram (
+    .clk         (clk),
+    .test_enable (scan_en),
+    .enable      (access[VARLEN_MACRO]),
+    .write       (write_grant[VARLEN_MACRO]),
+    .addr        (addr[VARLEN_MACRO]),
+    .wdata       (write_data[VARLEN_MACRO]),
+    .rdata       (read_data[VARLEN_MACRO])
   );
 
   // validity words
   logic [31:0] valid_rdata;
 
-  r2c_sram_256x32 u_valid_sram (
-    .clk    (clk),
-    .enable (access[VALID_MACRO]),
-    .write  (write_grant[VALID_MACRO]),
-    .addr   (addr[VALID_MACRO]),
-    .wdata  (write_data[VALID_MACRO][31:0]),
-    .rdata  (valid_rdata)
+  r2c_sram_256x32 #(
+    .GATED (1'b1)
+  ) u_valid_sram (
+    .clk         (clk),
+    .test_enable (scan_en),
+    .enable      (access[VALID_MACRO]),
+    .write       (write_grant[VALID_MACRO]),
+    .addr        (addr[VALID_MACRO]),
+    .wdata       (write_data[VALID_MACRO][31:0]),
+    .rdata       (valid_rdata)
   );
 
   assign read_data[VALID_MACRO] = {96'b0, valid_rdata};
--- a/rtl/r2c_page_store.sv
+++ b/rtl/r2c_page_store.sv
@@ -1,8 +1,13 @@
 module r2c_page_store
   import r2c_pkg::*;
-(
+#(
+  // GATE_MEMORIES gives each of the four macros a clock gate of its own. It is off by default, so
+  // that the page store alone builds without the clock gate's files; the top sets it.
+  parameter bit GATE_MEMORIES = 1'b0
+) (
   input  logic                          clk,
   input  logic                          rst,
+  input  logic                          scan_en,
 
   // writes from ingress, per bank
   input  logic [1:0]                    write_valid,
@@ -41,10 +46,12 @@
 
   for (genvar bank = 0; bank < 2; bank++) begin : g_bank
     r2c_page_store_bank #(
-      .BANK (1'(bank))
+      .BANK          (1'(bank)),
+      .GATE_MEMORIES (GATE_MEMORIES)
     ) u_bank (
       .clk          (clk),
       .rst          (rst),
+      .scan_en      (scan_en),
       .cycle_stamp  (cycle_stamp),
       .write_valid  (write_valid[bank]),
       .write_urgent (write_urgent[bank]),
--- a/rtl/r2c_page_store_bank.sv
+++ b/rtl/r2c_page_store_bank.sv
@@ -1,10 +1,13 @@
 module r2c_page_store_bank
   import r2c_pkg::*;
 #(
-  parameter logic BANK = 1'b0
+  parameter logic BANK = 1'b0,
+  // GATE_MEMORIES gives each macro a clock gate of its own (the top sets it)
+  parameter bit   GATE_MEMORIES = 1'b0
 ) (
   input  logic                             clk,
   input  logic                             rst,
+  input  logic                             scan_en,
   input  logic [STAMP_BITS-1:0]            cycle_stamp,
 
   input  logic                             write_valid,
@@ -129,22 +132,28 @@
   logic [127:0] low_rdata;
   logic [127:0] high_rdata;
 
-  r2c_sram_256x128 u_low (
-    .clk    (clk),
-    .enable (access_valid),
-    .write  (access_write),
-    .addr   (access_addr),
-    .wdata  (access_data[127:0]),
-    .rdata  (low_rdata)
+  r2c_sram_256x128 #(
+    .GATED (GATE_MEMORIES)
+  ) u_low (
+    .clk         (clk),
+    .test_enable (scan_en),
+    .enable      (access_valid),
+    .write       (access_write),
+    .addr        (access_addr),
+    .wdata       (access_data[127:0]),
+    .rdata       (low_rdata)
   );
 
-  r2c_sram_256x128 u_high (
-    .clk    (clk),
-    .enable (access_valid),
-    .write  (access_write),
-    .addr   (access_addr),
-    .wdata  (access_data[255:128]),
-    .rdata  (high_rdata)
+  r2c_sram_256x128 #(
+    .GATED (GATE_MEMORIES)
+  ) u_high (
+    .clk         (clk),
+    .test_enable (scan_en),
+    .enable      (access_valid),
+    .write       (access_write),
+    .addr        (access_addr),
+    .wdata       (access_data[255:128]),
+    .rdata       (high_rdata)
   );
 
   // cycle 2, both halves into the line register
--- a/rtl/r2c_sram_256x128.sv
+++ b/rtl/r2c_sram_256x128.sv
@@ -1,5 +1,9 @@
-module r2c_sram_256x128 (
+module r2c_sram_256x128 #(
+  // GATED gives the macro a clock gate of its own; without it the macro is on the free clock
+  parameter bit GATED = 1'b0
+) (
   input  logic         clk,
+  input  logic         test_enable,
   input  logic         enable,
   input  logic         write,
   input  logic [7:0]   addr,
@@ -7,8 +11,25 @@
   output logic [127:0]  rdata
 );
 
+  // The macro sees a clock edge only in a cycle in which it is enabled, and in every cycle of scan
+  // shift, as behind the design's other gates. The gate is not forced open in reset, since a memory has
+  // no reset.
+  logic macro_clk;
+
+  if (GATED) begin : g_gate
+    r2c_clock_gate u_clock_gate (
+      .clk         (clk),
+      .enable      (enable),
+      .force_open  (1'b0),
+      .test_enable (test_enable),
+      .gated_clk   (macro_clk)
+    );
+  end else begin : g_free
+    assign macro_clk = clk;
+  end
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (addr),
--- a/rtl/r2c_sram_256x32.sv
+++ b/rtl/r2c_sram_256x32.sv
@@ -1,5 +1,9 @@
-module r2c_sram_256x32 (
+module r2c_sram_256x32 #(
+  // GATED gives the macro a clock gate of its own; without it the macro is on the free clock
+  parameter bit GATED = 1'b0
+) (
   input  logic         clk,
+  input  logic         test_enable,
   input  logic         enable,
   input  logic         write,
   input  logic [7:0]   addr,
@@ -7,8 +11,25 @@
   output logic [31:0]  rdata
 );
 
+  // The macro sees a clock edge only in a cycle in which it is enabled, and in every cycle of scan
+  // shift, as behind the design's other gates. The gate is not forced open in reset, since a memory has
+  // no reset.
+  logic macro_clk;
+
+  if (GATED) begin : g_gate
+    r2c_clock_gate u_clock_gate (
+      .clk         (clk),
+      .enable      (enable),
+      .force_open  (1'b0),
+      .test_enable (test_enable),
+      .gated_clk   (macro_clk)
+    );
+  end else begin : g_free
+    assign macro_clk = clk;
+  end
+
   fakeram7_256x32 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (addr),
--- a/rtl/r2c_sram_256x64.sv
+++ b/rtl/r2c_sram_256x64.sv
@@ -1,5 +1,9 @@
-module r2c_sram_256x64 (
+module r2c_sram_256x64 #(
+  // GATED gives the macro a clock gate of its own; without it the macro is on the free clock
+  parameter bit GATED = 1'b0
+) (
   input  logic         clk,
+  input  logic         test_enable,
   input  logic         enable,
   input  logic         write,
   input  logic [7:0]   addr,
@@ -7,8 +11,25 @@
   output logic [63:0]  rdata
 );
 
+  // The macro sees a clock edge only in a cycle in which it is enabled, and in every cycle of scan
+  // shift, as behind the design's other gates. The gate is not forced open in reset, since a memory has
+  // no reset.
+  logic macro_clk;
+
+  if (GATED) begin : g_gate
+    r2c_clock_gate u_clock_gate (
+      .clk         (clk),
+      .enable      (enable),
+      .force_open  (1'b0),
+      .test_enable (test_enable),
+      .gated_clk   (macro_clk)
+    );
+  end else begin : g_free
+    assign macro_clk = clk;
+  end
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (addr),
