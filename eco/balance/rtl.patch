--- a/rtl/r2c_drain_buffer.sv
+++ b/rtl/r2c_drain_buffer.sv
@@ -40,6 +40,7 @@
   logic [1:0]        next_full;
   logic              next_read_pointer;
   logic              out_batch_end;
+  logic              out_valid;
 
   // head_full copies entry_full[read_pointer] so that room is two gates from flops
   assign fill_entry = ~write_pointer;
@@ -128,11 +129,15 @@
     .in_valid  (head_full),
     .in_ready  (slice_ready),
     .in_data   ({entry_batch_end[read_pointer], entry_last[read_pointer], entry_data[read_pointer]}),
-    .out_valid (chunk_tvalid),
+    .out_valid (out_valid),
     .out_ready (chunk_tready),
     .out_data  ({out_batch_end, chunk_tlast, chunk_tdata})
   );
 
+  // The reset closes the port at once. out_valid only clears at the next edge, and a beat sent
+  // there would come from a drain in reset.
+  assign chunk_tvalid = out_valid & ~rst;
+
   // events, registered to keep chunk_tready away from the counters
   always_ff @(posedge clk) begin
     if (rst) begin
--- a/rtl/r2c_ingress.sv
+++ b/rtl/r2c_ingress.sv
@@ -46,8 +46,10 @@
   logic start_buffer;
   logic beat_buffer_in;
 
-  assign page_tready = port_ready;
-  assign port_transfer = page_tvalid & port_ready;
+  // The reset closes the port at once. port_ready only clears at the next edge, and a beat taken
+  // there would be lost with the slice.
+  assign page_tready = port_ready & ~rst;
+  assign port_transfer = page_tvalid & page_tready;
 
   // buffer 0 when both are free
   assign start_buffer = buffer_busy[0];
