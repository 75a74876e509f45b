--- a/rtl/r2c_regs.sv
+++ b/rtl/r2c_regs.sv
@@ -161,7 +161,7 @@
   assign perf_clear = write_strobe & perf_clear_address;
 
   // control and configuration
-  logic [2:0] irq_enable;
+  logic [3:0] irq_enable;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -175,7 +175,7 @@
         enable <= command_wdata[0];
       end
       if (irq_enable_address) begin
-        irq_enable <= command_wdata[2:0];
+        irq_enable <= command_wdata[3:0];
       end
       if (natts_address) begin
         natts <= command_wdata[6:0];
@@ -316,11 +316,13 @@
   // interrupt
   // OVERFLOW follows the overflow counter's step, so it is set in the cycle in which
   // ROWS_OVERFLOW counts, and also when a PERF_CLEAR write keeps the counter from counting
-  logic [2:0] irq_status;
-  logic [2:0] irq_clear;
+  // REJECTED takes the rejected-page counter's step itself in the same way, so a rejected page
+  // sets it together with ERROR
+  logic [3:0] irq_status;
+  logic [3:0] irq_clear;
   logic       overflow_event;
 
-  assign irq_clear = write_strobe && irq_status_address ? command_wdata[2:0] : 3'b000;
+  assign irq_clear = write_strobe && irq_status_address ? command_wdata[3:0] : 4'b0000;
   assign overflow_event = |overflow_step;
 
   always_ff @(posedge clk) begin
@@ -328,7 +330,7 @@
       irq_status <= '0;
       irq_level <= 1'b0;
     end else begin
-      irq_status <= {overflow_event, error_event, batch_end_event} | irq_status & ~irq_clear;
+      irq_status <= {rejected_step, overflow_event, error_event, batch_end_event} | irq_status & ~irq_clear;
       irq_level <= |(irq_status & irq_enable);
     end
   end
@@ -500,8 +502,8 @@
       4'h0: control_word = BLOCK_ID;
       4'h1: control_word[0] = enable;
       4'h2: control_word[1:0] = {status_active, status_idle};
-      4'h3: control_word[2:0] = irq_status;
-      4'h4: control_word[2:0] = irq_enable;
+      4'h3: control_word[3:0] = irq_status;
+      4'h4: control_word[3:0] = irq_enable;
       4'h5: control_word[6:0] = natts;
       4'h6: control_word[3:0] = proj_count;
       default: control_word[5:0] = proj_attr[read_index[2:0]];
