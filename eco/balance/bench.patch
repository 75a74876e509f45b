--- a/design.json
+++ b/design.json
@@ -72,7 +72,7 @@
       "+test=batches +seed=3",
       "+test=lanes +seed=4",
       "+test=stall +seed=5",
-      "+test=core_reset +seed=6",
+      "+test=core_reset,reset_transfers +seed=6",
       "+test=reg_reset +seed=7",
       "+test=reset_length +seed=8",
       "+test=registers +seed=9",
--- a/tb/r2c_tb.sv
+++ b/tb/r2c_tb.sv
@@ -16,6 +16,8 @@
   localparam int SWEEP_FIRST_OVERFLOW = -26;
   localparam int SWEEP_FIRST_REJECTED = -6;
   localparam int SWEEP_POINTS = 15;
+  localparam int RESET_STAGES = 2;
+  localparam int TRANSFER_RESETS = 12;
 
   localparam logic [31:0] ID_VALUE = 32'h5232_4301;
   localparam logic [31:0] CHUNK_MARKER = 32'h3143_3252;
@@ -118,6 +120,7 @@
 
   // run settings
   string       test_name;
+  string       test_list [$];
   int unsigned seed;
   real         core_period_ns;
   real         reg_period_ns;
@@ -194,6 +197,10 @@
   int          batch_ends_seen;
   longint      last_chunk_cycle;
 
+  // beats at the edges of a core reset, bit k for the edge k + 1 after the fall
+  logic [7:0]  reset_page_beats;
+  logic [7:0]  reset_chunk_beats;
+
   // register port
   bit          reg_busy;
   bit          irq_watch;
@@ -1726,6 +1733,124 @@
     finish_case();
   endtask
 
+  // Samples each core_clk edge just before it. The synchronised reset is high from the second edge
+  // after core_rst_n falls to the second after it rises, so the logic behind the ports is in reset
+  // from the third edge after the fall to the second after the rise.
+  task automatic watch_reset_transfers();
+    int fall_edges;
+    int rise_edges;
+    bit page_beat;
+    bit chunk_beat;
+    bit in_reset;
+    fall_edges = 0;
+    rise_edges = 0;
+    forever begin
+      @(negedge core_clk);
+      #0.01;
+      page_beat = page_tvalid === 1'b1 && page_tready !== 1'b0;
+      chunk_beat = chunk_tvalid !== 1'b0 && chunk_tready === 1'b1;
+      if (core_rst_n === 1'b0) begin
+        if (fall_edges == 0) begin
+          reset_page_beats = '0;
+          reset_chunk_beats = '0;
+        end
+        fall_edges++;
+        rise_edges = 0;
+        in_reset = fall_edges > RESET_STAGES;
+        if (fall_edges <= 8) begin
+          reset_page_beats[fall_edges - 1] = page_beat;
+          reset_chunk_beats[fall_edges - 1] = chunk_beat;
+        end
+        if (in_reset && page_beat)
+          fail($sformatf("reset_transfers: page beat taken at core_clk edge %0d after core_rst_n fell", fall_edges));
+        if (in_reset && chunk_beat)
+          fail($sformatf("reset_transfers: chunk beat sent at core_clk edge %0d after core_rst_n fell", fall_edges));
+      end
+      else if (fall_edges > 0) begin
+        rise_edges++;
+        in_reset = fall_edges >= RESET_STAGES;
+        if (in_reset && page_beat)
+          fail($sformatf("reset_transfers: page beat taken at core_clk edge %0d after core_rst_n rose", rise_edges));
+        if (in_reset && chunk_beat)
+          fail($sformatf("reset_transfers: chunk beat sent at core_clk edge %0d after core_rst_n rose", rise_edges));
+        if (rise_edges == RESET_STAGES) fall_edges = 0;
+      end
+    end
+  endtask
+
+  function automatic string edge_beats(input logic [7:0] beats, input int edges);
+    string text;
+    text = "";
+    for (int k = 0; k < edges; k++) text = {text, beats[k] ? "1" : "0"};
+    return text;
+  endfunction
+
+  // core resets of 4 to 6 cycles in mid-page and mid-chunk, with page_tvalid and chunk_tready high
+  // throughout, and a clean case after them
+  task automatic test_reset_transfers();
+    int target;
+    int cycles;
+    int waited;
+    bit mid_chunk;
+    int page_live;
+    int chunk_live;
+    page_gap_pct = 0;
+    page_pause_permille = 0;
+    tuser_noise = 0;
+    stall_permille = 0;
+    ready_force = 1;
+    page_live = 0;
+    chunk_live = 0;
+    fork
+      watch_reset_transfers();
+    join_none
+    begin_case("workload");
+    for (int reset = 0; reset < TRANSFER_RESETS && !finished; reset++) begin
+      mid_chunk = reset % 2 == 1;
+      if (reset > 0) begin
+        load_case("workload");
+        page_starts = 0;
+      end
+      expect_partial = 1;
+      run_ops(random_range(STREAM_MAIN, 1, 3) * 256);
+      start_beats(stim_pos, segment_length(stim_pos));
+
+      // the point of the reset
+      target = mid_chunk ? random_range(STREAM_MAIN, 1, 200) : random_range(STREAM_MAIN, 8, 248);
+      waited = 0;
+      while (!finished && waited < PROGRESS_LIMIT
+             && (mid_chunk ? rx_index < target || beat_kind[rx_index] == KIND_HEADER : page_beat_in_page != target)) begin
+        @(negedge core_clk);
+        waited++;
+      end
+      if (waited >= PROGRESS_LIMIT)
+        fail($sformatf("reset_transfers: reset %0d found no %s", reset + 1, mid_chunk ? "chunk in flight" : "page in flight"));
+
+      cycles = random_range(STREAM_MAIN, 4, 6);
+      assert_core_reset(0);
+      release_core_reset(cycles);
+      wait_core_cycles(RESET_STAGES + 2);
+      note($sformatf("core reset %0d of %0d, %0d cycles, %s, beats at the edges after the fall: page %s, chunk %s", reset + 1,
+                     TRANSFER_RESETS, cycles, mid_chunk ? $sformatf("after chunk beat %0d", target)
+                     : $sformatf("at page beat %0d", target), edge_beats(reset_page_beats, cycles),
+                     edge_beats(reset_chunk_beats, cycles)));
+      if (reset_page_beats[RESET_STAGES - 1]) page_live++;
+      if (reset_chunk_beats[RESET_STAGES - 1]) chunk_live++;
+      drop_page_stream();
+    end
+
+    // the resets must have met both streams moving
+    note($sformatf("reset_transfers: a page beat at edge %0d in %0d of %0d resets, a chunk beat in %0d", RESET_STAGES,
+                   page_live, TRANSFER_RESETS, chunk_live));
+    if (page_live == 0) fail("reset_transfers: no reset met a page beat");
+    if (chunk_live == 0) fail("reset_transfers: no reset met a chunk beat");
+
+    load_case("basic");
+    page_starts = 0;
+    run_ops(-1);
+    finish_case();
+  endtask
+
   task automatic test_registers();
     logic [31:0] value;
     logic [7:0] unmapped [$];
@@ -2345,7 +2470,7 @@
     stall_max = 800;
     reg_period_ns = 10.0;
     time_limit_ns = 150000.0;
-    case (test_name)
+    case (test_list[0])
       "workload": ;
       "formats": begin
         page_gap_pct = 30;
@@ -2399,12 +2524,59 @@
       "registers": ;
       "irq_overflow": ;
       "irq_rejected": ;
+      "reset_transfers": ;
       default: ;
     endcase
   endtask
 
+  task automatic run_test(input string name);
+    case (name)
+      "workload": test_workload();
+      "formats": begin
+        run_case("basic");
+        run_case("varlen");
+        run_case("missing");
+        run_pattern_batch(4);
+      end
+      "errors": begin
+        run_case("malformed");
+        run_case("empty_batch");
+      end
+      "batches": begin
+        run_case("exact_chunk");
+        run_case("reconfig");
+      end
+      "lanes": begin
+        run_case("tuple104");
+        run_case("long_tuple");
+        run_case("slot_reuse");
+        run_pattern_batch(3);
+      end
+      "stall": test_stall();
+      "core_reset": test_core_reset();
+      "reg_reset": test_reg_reset();
+      "reset_length": test_reset_length();
+      "registers": test_registers();
+      "irq_overflow": test_irq_overflow();
+      "irq_rejected": test_irq_rejected();
+      "reset_transfers": test_reset_transfers();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  // a run may name several tests, separated by commas, which run in that order
+  function automatic void split_test_name();
+    int start;
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        test_list.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
+
   task automatic initial_reset();
-    if (test_name == "reset_length") begin
+    if (test_list[0] == "reset_length") begin
       fork
         release_core_reset(4);
         release_reg_reset(4);
@@ -2518,6 +2690,7 @@
     for (int i = 0; i < MAX_PAGES; i++) page_start_cycle[i] = 0;
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    split_test_name();
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.176;
     for (int stream = 0; stream < 4; stream++) begin
@@ -2545,37 +2718,7 @@
     join_none
 
     initial_reset();
-    case (test_name)
-      "workload": test_workload();
-      "formats": begin
-        run_case("basic");
-        run_case("varlen");
-        run_case("missing");
-        run_pattern_batch(4);
-      end
-      "errors": begin
-        run_case("malformed");
-        run_case("empty_batch");
-      end
-      "batches": begin
-        run_case("exact_chunk");
-        run_case("reconfig");
-      end
-      "lanes": begin
-        run_case("tuple104");
-        run_case("long_tuple");
-        run_case("slot_reuse");
-        run_pattern_batch(3);
-      end
-      "stall": test_stall();
-      "core_reset": test_core_reset();
-      "reg_reset": test_reg_reset();
-      "reset_length": test_reset_length();
-      "registers": test_registers();
-      "irq_overflow": test_irq_overflow();
-      "irq_rejected": test_irq_rejected();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (test_list[i]) run_test(test_list[i]);
     finish_bench();
   end
 
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -15,7 +15,7 @@
   "+test=batches +seed=3"
   "+test=lanes +seed=4"
   "+test=stall +seed=5"
-  "+test=core_reset +seed=6"
+  "+test=core_reset,reset_transfers +seed=6"
   "+test=reg_reset +seed=7"
   "+test=reset_length +seed=8"
   "+test=registers +seed=9"
