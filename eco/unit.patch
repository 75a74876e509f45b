--- a/tb/unit/r2c_regs_tb.sv
+++ b/tb/unit/r2c_regs_tb.sv
@@ -165,8 +165,8 @@
 
   // reference model of the register file
   logic        model_enable;
-  logic [1:0]  model_irq_status;
-  logic [1:0]  model_irq_enable;
+  logic [2:0]  model_irq_status;
+  logic [2:0]  model_irq_enable;
   logic [6:0]  model_natts;
   logic [3:0]  model_proj_count;
   logic [5:0]  model_proj_attr [COLUMNS];
@@ -285,8 +285,8 @@
     end else begin
       case (addr)
         8'h01: model_enable = wdata[0];
-        8'h03: model_irq_status = model_irq_status & ~wdata[1:0];
-        8'h04: model_irq_enable = wdata[1:0];
+        8'h03: model_irq_status = model_irq_status & ~wdata[2:0];
+        8'h04: model_irq_enable = wdata[2:0];
         8'h05: model_natts = wdata[6:0];
         8'h06: model_proj_count = wdata[3:0];
         8'h1E: model_clear_counters();
@@ -516,6 +516,9 @@
       if (page_rejected || pointer_malformed || tuple_malformed != '0) begin
         model_irq_status[1] = 1'b1;
       end
+      if (row_overflow != '0) begin
+        model_irq_status[2] = 1'b1;
+      end
     end
     @(negedge core_clk);
     quiet_events();
@@ -821,6 +824,7 @@
       model_count[12] = data + 32'(LANES);
       model_count[13] = data + 32'd1;
       model_irq_status[1] = 1'b1;
+      model_irq_status[2] = 1'b1;
       repeat (3) @(negedge core_clk);
       for (int addr_value = 8'h10; addr_value <= 8'h1E; addr_value++) begin
         read_check(8'(addr_value));
@@ -848,7 +852,7 @@
   // interrupt raise and clear through reg_irq
   task automatic test_interrupt();
     $display("interrupt");
-    write_check(8'h03, 32'd3);
+    write_check(8'h03, 32'd7);
     read_check(8'h03);
     write_check(8'h04, 32'd1);
     @(negedge core_clk);
@@ -918,7 +922,7 @@
         page_rejected = 1'b0;
       end
     join
-    model_irq_status = 2'b10;
+    model_irq_status = 3'b010;
     model_count[1] += 1;
     read_check(8'h03);
     fork
@@ -932,13 +936,91 @@
         batch_end_sent = 1'b0;
       end
     join
-    model_irq_status = 2'b01;
+    model_irq_status = 3'b001;
     read_check(8'h03);
     wait_reg_cycles(6);
     if (reg_irq !== 1'b1) begin
       fail("reg_irq low with BATCH_END set and enabled");
     end
 
+    // OVERFLOW masked, then enabled alone
+    @(negedge core_clk);
+    row_overflow = LANES'(4'b0100);
+    @(negedge core_clk);
+    row_overflow = '0;
+    model_count[4] += 1;
+    model_irq_status[2] = 1'b1;
+    write_check(8'h03, 32'd1);
+    repeat (40) @(negedge reg_clk);
+    if (reg_irq !== 1'b0) begin
+      fail("reg_irq raised by a masked OVERFLOW");
+    end
+    read_check(8'h03);
+    fork
+      write_check(8'h04, 32'd4);
+      begin
+        wait (u_regs.irq_enable[2] === 1'b1);
+        irq_latency(1'b1, edges);
+      end
+    join
+    if (edges < 3 || edges > irq_edges_max) begin
+      fail($sformatf("reg_irq rose %0d reg_clk edges after IRQ_ENABLE", edges));
+    end
+    fork
+      write_check(8'h03, 32'd4);
+      begin
+        wait (u_regs.irq_status[2] === 1'b0);
+        irq_latency(1'b0, edges);
+      end
+    join
+    if (edges < 3 || edges > irq_edges_max) begin
+      fail($sformatf("reg_irq fell %0d reg_clk edges after OVERFLOW was cleared", edges));
+    end
+    read_check(8'h03);
+
+    // an overflow in the cycle of the clear wins, and in the cycle of PERF_CLEAR
+    // it is lost to ROWS_OVERFLOW but still sets OVERFLOW
+    @(negedge core_clk);
+    row_overflow = LANES'(4'b0001);
+    @(negedge core_clk);
+    row_overflow = '0;
+    model_count[4] += 1;
+    fork
+      write_check(8'h03, 32'd4);
+      begin
+        do begin
+          @(negedge core_clk);
+        end while (!u_regs.access_start);
+        row_overflow = LANES'(4'b1000);
+        @(negedge core_clk);
+        row_overflow = '0;
+      end
+    join
+    model_irq_status[2] = 1'b1;
+    model_count[4] += 1;
+    read_check(8'h03);
+    read_check(8'h14);
+    write_check(8'h03, 32'd4);
+    fork
+      write_check(8'h1E, 32'd0);
+      begin
+        do begin
+          @(negedge core_clk);
+        end while (!u_regs.access_start);
+        row_overflow = LANES'(4'b1010);
+        @(negedge core_clk);
+        row_overflow = '0;
+      end
+    join
+    model_irq_status[2] = 1'b1;
+    read_check(8'h14);
+    read_check(8'h03);
+    wait_reg_cycles(6);
+    if (reg_irq !== 1'b1) begin
+      fail("reg_irq low with OVERFLOW set and enabled");
+    end
+    write_check(8'h04, 32'd7);
+
     // a register reset alone holds reg_irq low until it ends
     fork
       reg_reset(RESET_CYCLES);
@@ -1033,7 +1115,7 @@
         if (kind == 0 && !(result_data === 32'd3 || result_data === 32'd0 && given_at_core_reset)) begin
           fail($sformatf("write cut by core reset at %0d left %h", offset, result_data));
         end
-        model_irq_enable = result_data[1:0];
+        model_irq_enable = result_data[2:0];
       end
     end
     write_check(8'h04, 32'd0);
@@ -1091,7 +1173,7 @@
       if (!result_done || result_error !== 1'b0 || !(result_data === 32'(value) || result_data === value_before && !first_done)) begin
         fail($sformatf("read after register reset at %0d: %h", offset, result_data));
       end
-      model_irq_enable = result_data[1:0];
+      model_irq_enable = result_data[2:0];
     end
   endtask
 
