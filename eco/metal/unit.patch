--- a/tb/unit/r2c_regs_tb.sv
+++ b/tb/unit/r2c_regs_tb.sv
@@ -165,8 +165,8 @@
 
   // reference model of the register file
   logic        model_enable;
-  logic [2:0]  model_irq_status;
-  logic [2:0]  model_irq_enable;
+  logic [3:0]  model_irq_status;
+  logic [3:0]  model_irq_enable;
   logic [6:0]  model_natts;
   logic [3:0]  model_proj_count;
   logic [5:0]  model_proj_attr [COLUMNS];
@@ -285,8 +285,8 @@
     end else begin
       case (addr)
         8'h01: model_enable = wdata[0];
-        8'h03: model_irq_status = model_irq_status & ~wdata[2:0];
-        8'h04: model_irq_enable = wdata[2:0];
+        8'h03: model_irq_status = model_irq_status & ~wdata[3:0];
+        8'h04: model_irq_enable = wdata[3:0];
         8'h05: model_natts = wdata[6:0];
         8'h06: model_proj_count = wdata[3:0];
         8'h1E: model_clear_counters();
@@ -519,6 +519,9 @@
       if (row_overflow != '0) begin
         model_irq_status[2] = 1'b1;
       end
+      if (page_rejected) begin
+        model_irq_status[3] = 1'b1;
+      end
     end
     @(negedge core_clk);
     quiet_events();
@@ -825,6 +828,7 @@
       model_count[13] = data + 32'd1;
       model_irq_status[1] = 1'b1;
       model_irq_status[2] = 1'b1;
+      model_irq_status[3] = 1'b1;
       repeat (3) @(negedge core_clk);
       for (int addr_value = 8'h10; addr_value <= 8'h1E; addr_value++) begin
         read_check(8'(addr_value));
@@ -852,7 +856,7 @@
   // interrupt raise and clear through reg_irq
   task automatic test_interrupt();
     $display("interrupt");
-    write_check(8'h03, 32'd7);
+    write_check(8'h03, 32'd15);
     read_check(8'h03);
     write_check(8'h04, 32'd1);
     @(negedge core_clk);
@@ -861,6 +865,7 @@
     page_rejected = 1'b0;
     model_count[1] += 1;
     model_irq_status[1] = 1'b1;
+    model_irq_status[3] = 1'b1;
     repeat (40) @(negedge reg_clk);
     if (reg_irq !== 1'b0) begin
       fail("reg_irq raised by a masked bit");
@@ -922,7 +927,7 @@
         page_rejected = 1'b0;
       end
     join
-    model_irq_status = 3'b010;
+    model_irq_status = 4'b1010;
     model_count[1] += 1;
     read_check(8'h03);
     fork
@@ -936,7 +941,7 @@
         batch_end_sent = 1'b0;
       end
     join
-    model_irq_status = 3'b001;
+    model_irq_status = 4'b1001;
     read_check(8'h03);
     wait_reg_cycles(6);
     if (reg_irq !== 1'b1) begin
@@ -1019,7 +1024,93 @@
     if (reg_irq !== 1'b1) begin
       fail("reg_irq low with OVERFLOW set and enabled");
     end
+
+    // REJECTED with ERROR from a rejected page, then masked alone
+    write_check(8'h03, 32'd15);
     write_check(8'h04, 32'd7);
+    @(negedge core_clk);
+    page_rejected = 1'b1;
+    @(negedge core_clk);
+    page_rejected = 1'b0;
+    model_count[1] += 1;
+    model_irq_status = 4'b1010;
+    read_check(8'h03);
+    write_check(8'h03, 32'd2);
+    repeat (40) @(negedge reg_clk);
+    if (reg_irq !== 1'b0) begin
+      fail("reg_irq raised by a masked REJECTED");
+    end
+    read_check(8'h03);
+
+    // enabled alone, then cleared by a write of 1
+    fork
+      write_check(8'h04, 32'd8);
+      begin
+        wait (u_regs.irq_enable[3] === 1'b1);
+        irq_latency(1'b1, edges);
+      end
+    join
+    if (edges < 3 || edges > irq_edges_max) begin
+      fail($sformatf("reg_irq rose %0d reg_clk edges after IRQ_ENABLE bit 3", edges));
+    end
+    write_check(8'h03, 32'd7);
+    read_check(8'h03);
+    fork
+      write_check(8'h03, 32'd8);
+      begin
+        wait (u_regs.irq_status[3] === 1'b0);
+        irq_latency(1'b0, edges);
+      end
+    join
+    if (edges < 3 || edges > irq_edges_max) begin
+      fail($sformatf("reg_irq fell %0d reg_clk edges after REJECTED was cleared", edges));
+    end
+    read_check(8'h03);
+
+    // a rejected page in the cycle of the clear wins, and in the cycle of PERF_CLEAR
+    // it is lost to PAGES_REJECTED but still sets REJECTED
+    @(negedge core_clk);
+    page_rejected = 1'b1;
+    @(negedge core_clk);
+    page_rejected = 1'b0;
+    model_count[1] += 1;
+    fork
+      write_check(8'h03, 32'd8);
+      begin
+        do begin
+          @(negedge core_clk);
+        end while (!u_regs.access_start);
+        page_rejected = 1'b1;
+        @(negedge core_clk);
+        page_rejected = 1'b0;
+      end
+    join
+    model_irq_status = 4'b1010;
+    model_count[1] += 1;
+    read_check(8'h03);
+    read_check(8'h11);
+    write_check(8'h03, 32'd10);
+    fork
+      write_check(8'h1E, 32'd0);
+      begin
+        do begin
+          @(negedge core_clk);
+        end while (!u_regs.access_start);
+        page_rejected = 1'b1;
+        @(negedge core_clk);
+        page_rejected = 1'b0;
+      end
+    join
+    model_irq_status = 4'b1010;
+    read_check(8'h11);
+    read_check(8'h03);
+    write_check(8'h1E, 32'd0);
+    read_check(8'h03);
+    wait_reg_cycles(6);
+    if (reg_irq !== 1'b1) begin
+      fail("reg_irq low with REJECTED set and enabled");
+    end
+    write_check(8'h04, 32'd15);
 
     // a register reset alone holds reg_irq low until it ends
     fork
@@ -1115,7 +1206,7 @@
         if (kind == 0 && !(result_data === 32'd3 || result_data === 32'd0 && given_at_core_reset)) begin
           fail($sformatf("write cut by core reset at %0d left %h", offset, result_data));
         end
-        model_irq_enable = result_data[2:0];
+        model_irq_enable = result_data[3:0];
       end
     end
     write_check(8'h04, 32'd0);
@@ -1147,7 +1238,7 @@
   task automatic test_register_reset_sweep();
     $display("register reset sweep");
     for (offset = 0; offset < SWEEP_CORE_CYCLES; offset++) begin
-      value = offset % 3 + 1;
+      value = offset % 15 + 1;
       value_before = 32'(model_irq_enable);
       acks_before = acks;
       fork
@@ -1173,7 +1264,7 @@
       if (!result_done || result_error !== 1'b0 || !(result_data === 32'(value) || result_data === value_before && !first_done)) begin
         fail($sformatf("read after register reset at %0d: %h", offset, result_data));
       end
-      model_irq_enable = result_data[2:0];
+      model_irq_enable = result_data[3:0];
     end
   endtask
 
