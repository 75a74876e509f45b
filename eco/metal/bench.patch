--- a/design.json
+++ b/design.json
@@ -76,7 +76,8 @@
       "+test=reg_reset +seed=7",
       "+test=reset_length +seed=8",
       "+test=registers +seed=9",
-      "+test=irq_overflow +seed=10"
+      "+test=irq_overflow +seed=10",
+      "+test=irq_rejected +seed=11"
     ],
     "timescale": "1ns/1ps"
   },
--- a/tb/r2c_tb.sv
+++ b/tb/r2c_tb.sv
@@ -13,7 +13,8 @@
   localparam int ERROR_LIMIT = 200;
   localparam int MISMATCH_REPORTS = 6;
   localparam int REQUEST_DELAY = 8;
-  localparam int SWEEP_FIRST = -26;
+  localparam int SWEEP_FIRST_OVERFLOW = -26;
+  localparam int SWEEP_FIRST_REJECTED = -6;
   localparam int SWEEP_POINTS = 15;
 
   localparam logic [31:0] ID_VALUE = 32'h5232_4301;
@@ -181,6 +182,9 @@
   int          page_starts;
   longint      page_start_cycle [MAX_PAGES];
   longint      last_beat_cycle;
+  int          frame_beats;
+  bit          frame_discarding;
+  bit          frame_header_good;
 
   // chunk receiver
   int          stall_left;
@@ -193,9 +197,10 @@
   // register port
   bit          reg_busy;
   bit          irq_watch;
-  logic [2:0]  irq_enable_value;
+  logic [3:0]  irq_enable_value;
   bit          irq_expected;
   bit          overflow_expected;
+  bit          rejected_expected;
   bit          irq_unsure;
   int          irq_settle;
   bit          background_stop;
@@ -403,11 +408,48 @@
 
   // page stream
 
+  // the ingress header rules, for the pages of case files
+  function automatic bit page_header_good(input logic [255:0] beat);
+    logic [15:0] lower;
+    logic [15:0] upper;
+    logic [15:0] special;
+    logic [15:0] page_size;
+    lower = beat[111:96];
+    upper = beat[127:112];
+    special = beat[143:128];
+    page_size = beat[159:144];
+    return page_size == 16'h2004 && lower >= 16'd24 && lower <= upper && upper <= special && special <= 16'd8192
+           && lower[1:0] == 2'b00 && (lower - 16'd24) / 4 <= 16'd291;
+  endfunction
+
+  // REJECTED is expected once a unit taken at the port fails its framing or its header
+  function automatic void track_frame(input logic [255:0] data, input logic last);
+    if (!frame_discarding) begin
+      if (frame_beats == 0) frame_header_good = page_header_good(data);
+      frame_beats++;
+    end
+    if (last) begin
+      if (frame_discarding || frame_beats != 256 || !frame_header_good) rejected_expected = 1;
+      frame_beats = 0;
+      frame_discarding = 0;
+    end
+    else if (frame_beats == 256) begin
+      frame_beats = 0;
+      frame_discarding = 1;
+    end
+  endfunction
+
   task automatic drive_pages();
     logic [263:0] word;
     logic [31:0] noise;
     forever begin
       @(negedge core_clk);
+      // a beat taken at an edge of the core reset is lost with the unit it belongs to
+      if (core_reset_edges > 0) begin
+        frame_beats = 0;
+        frame_discarding = 0;
+      end
+      else if (page_take) track_frame(page_tdata, page_tlast);
       if (page_take) begin
         if (page_beat_in_page == 0 && page_starts < MAX_PAGES) begin
           page_start_cycle[page_starts] = core_cycle;
@@ -656,9 +698,11 @@
         end
         if (command_write && command_address == ADDR_IRQ_STATUS && command_data[2] && result_error === 1'b0)
           overflow_expected = 0;
+        if (command_write && command_address == ADDR_IRQ_STATUS && command_data[3] && result_error === 1'b0)
+          rejected_expected = 0;
         if (command_write && command_address == ADDR_CTRL && result_error === 1'b0) enabled = command_data[0];
         if (command_write && command_address == ADDR_IRQ_ENABLE && result_error === 1'b0)
-          irq_enable_value = command_data[2:0];
+          irq_enable_value = command_data[3:0];
         if (command_write && command_address == ADDR_CTRL && command_data[0] && result_error !== 1'b0 && !enabled)
           expect_tready_low = 1;
         if (command_check != 0 && result_error !== command_expect_error)
@@ -752,9 +796,10 @@
     enabled = 0;
     expect_tready_low = 1;
     irq_watch = 0;
-    irq_enable_value = 3'b000;
+    irq_enable_value = 4'b0000;
     irq_expected = 0;
     overflow_expected = 0;
+    rejected_expected = 0;
   endfunction
 
   task automatic assert_core_reset(input bit partner_resets);
@@ -943,11 +988,15 @@
           stim_pos++;
         end
         else if (word[263:256] == OP_READ) begin
-          // case files give IRQ_STATUS bits 1:0 only, and OVERFLOW follows the validity words received
+          // case files give IRQ_STATUS bits 1:0 only. OVERFLOW follows the validity words received
+          // and REJECTED the units sent.
           data = word[31:0];
-          if (word[39:32] == ADDR_IRQ_STATUS) data[2] = overflow_expected;
+          if (word[39:32] == ADDR_IRQ_STATUS) begin
+            data[2] = overflow_expected;
+            data[3] = rejected_expected;
+          end
           check_register(word[39:32], data, word[40]);
-          if (word[39:32] == ADDR_IRQ_STATUS && !word[40] && !enabled) check_irq_level(|(data[2:0] & irq_enable_value));
+          if (word[39:32] == ADDR_IRQ_STATUS && !word[40] && !enabled) check_irq_level(|(data[3:0] & irq_enable_value));
           stim_pos++;
         end
         else if (word[263:256] == OP_DISABLE) begin
@@ -1390,8 +1439,8 @@
     check_register(ADDR_PAGES, 32'd0, 0);
     check_register(ADDR_PAGES_REJECTED, 32'd1, 0);
     check_register(ADDR_CHUNKS, 32'd0, 0);
-    check_register(ADDR_IRQ_STATUS, 32'h2, 0);
-    write_register(ADDR_IRQ_STATUS, 32'h3, 0);
+    check_register(ADDR_IRQ_STATUS, 32'hA, 0);
+    write_register(ADDR_IRQ_STATUS, 32'hB, 0);
     write_register(ADDR_PERF_CLEAR, 32'h0, 0);
     check_register(ADDR_IRQ_STATUS, 32'h0, 0);
     check_register(ADDR_PAGES_REJECTED, 32'd0, 0);
@@ -1717,16 +1766,16 @@
     check_register(ADDR_PROJ_COUNT, 32'h9, 0);
     for (int c = 0; c < 8; c++) write_register(ADDR_PROJ_ATTR + 8'(c), 32'hFFFF_FFC0 | 32'((c * 9 + 5) % 64), 0);
     for (int c = 0; c < 8; c++) check_register(ADDR_PROJ_ATTR + 8'(c), 32'((c * 9 + 5) % 64), 0);
-    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFF8, 0);
+    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFF0, 0);
     check_register(ADDR_IRQ_ENABLE, 32'h0, 0);
     write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 0);
-    check_register(ADDR_IRQ_ENABLE, 32'h7, 0);
+    check_register(ADDR_IRQ_ENABLE, 32'hF, 0);
     write_register(ADDR_IRQ_ENABLE, 32'h0, 0);
     write_register(ADDR_CTRL, 32'hFFFF_FFFE, 0);
     check_register(ADDR_CTRL, 32'h0, 0);
     for (int a = 0; a < 64; a++) write_register(ADDR_SCHEMA + 8'(a), 32'hFFFF_FFC0 | 32'((a * 37 + 11) % 64), 0);
     for (int a = 0; a < 64; a++) check_register(ADDR_SCHEMA + 8'(a), 32'((a * 37 + 11) % 64), 0);
-    write_register(ADDR_IRQ_STATUS, 32'h7, 0);
+    write_register(ADDR_IRQ_STATUS, 32'hF, 0);
     check_register(ADDR_IRQ_STATUS, 32'h0, 0);
 
     // read-only and write-only registers
@@ -1820,7 +1869,7 @@
     check_register(ADDR_TUPLES_BAD, 32'd0, 0);
     check_register(ADDR_ROWS_OVERFLOW, 32'd0, 0);
     check_register(ADDR_CHUNKS, 32'd2, 0);
-    check_register(ADDR_IRQ_STATUS, 32'h3, 0);
+    check_register(ADDR_IRQ_STATUS, 32'hB, 0);
 
     // interrupt enables, and clearing one bit at a time
     check_irq_level(1'b0);
@@ -1829,13 +1878,18 @@
     write_register(ADDR_IRQ_ENABLE, 32'h2, 0);
     check_irq_level(1'b1);
     write_register(ADDR_IRQ_STATUS, 32'h2, 0);
-    check_register(ADDR_IRQ_STATUS, 32'h1, 0);
+    check_register(ADDR_IRQ_STATUS, 32'h9, 0);
     check_irq_level(1'b0);
     write_register(ADDR_IRQ_ENABLE, 32'h3, 0);
     check_irq_level(1'b1);
     write_register(ADDR_IRQ_STATUS, 32'h0, 0);
-    check_register(ADDR_IRQ_STATUS, 32'h1, 0);
+    check_register(ADDR_IRQ_STATUS, 32'h9, 0);
     write_register(ADDR_IRQ_STATUS, 32'h1, 0);
+    check_register(ADDR_IRQ_STATUS, 32'h8, 0);
+    check_irq_level(1'b0);
+    write_register(ADDR_IRQ_ENABLE, 32'h8, 0);
+    check_irq_level(1'b1);
+    write_register(ADDR_IRQ_STATUS, 32'h8, 0);
     check_register(ADDR_IRQ_STATUS, 32'h0, 0);
     check_irq_level(1'b0);
 
@@ -1867,7 +1921,7 @@
     wait_all_beats();
 
     // core reset returns the configuration to its reset values
-    write_register(ADDR_IRQ_ENABLE, 32'h3, 0);
+    write_register(ADDR_IRQ_ENABLE, 32'hF, 0);
     pulse_core_reset(8, 1);
     check_register(ADDR_CTRL, 32'h0, 0);
     check_register(ADDR_STATUS, 32'h1, 0);
@@ -1907,49 +1961,86 @@
     analyse_expectation();
   endtask
 
-  // The row's last beat is offered lead core_clk cycles after a reg_clk edge,
-  // and a PERF_CLEAR or a write of 1 to OVERFLOW is requested REQUEST_DELAY
-  // reg_clk cycles after that edge. The distance from the request to the beat
-  // is measured, because the phase of the two clocks moves it by a cycle.
-  task automatic overflow_trial(input bit clear_status, input int lead, output int distance,
-                                output logic [31:0] count, output logic [31:0] status);
+  // a page of one beat, which framing rejects a fixed time after that beat
+  task automatic build_short_page();
+    clear_expectation("short_page");
+    make_page(MADE_BASE, 1, 16'd24, 16'd8192, 16'd8192, 16'h2004, 0);
+  endtask
+
+  // events that a clear of their bit and a PERF_CLEAR are swept across
+  localparam int EVENT_OVERFLOW = 0;
+  localparam int EVENT_REJECTED = 1;
+
+  typedef struct {
+    string       trial;
+    string       flag;
+    string       counter;
+    logic [7:0]  address;
+    logic [31:0] mask;
+    logic [31:0] others;
+    int          first;
+  } sweep_event_t;
+
+  // the single row's page ends its batch, and a rejected page also sets ERROR
+  function automatic sweep_event_t sweep_event(input int source);
+    sweep_event_t target;
+    if (source == EVENT_OVERFLOW)
+      target = '{"single_row", "OVERFLOW", "ROWS_OVERFLOW", ADDR_ROWS_OVERFLOW, 32'h4, 32'h1, SWEEP_FIRST_OVERFLOW};
+    else
+      target = '{"short_page", "REJECTED", "PAGES_REJECTED", ADDR_PAGES_REJECTED, 32'h8, 32'h2, SWEEP_FIRST_REJECTED};
+    return target;
+  endfunction
+
+  // The page's last beat is offered lead core_clk cycles after a reg_clk edge,
+  // and a PERF_CLEAR or a write of 1 to the event's bit is requested
+  // REQUEST_DELAY reg_clk cycles after that edge. The distance from the request
+  // to the beat is measured, because the phase of the two clocks moves it by a
+  // cycle.
+  task automatic event_trial(input int source, input bit clear_status, input int lead, output int distance,
+                             output logic [31:0] count, output logic [31:0] status);
+    sweep_event_t target;
     logic [31:0] rdata;
     logic error;
     bit acked;
+    int last;
+    target = sweep_event(source);
     pulse_core_reset(8, 1);
-    build_single_row();
+    if (source == EVENT_OVERFLOW) build_single_row();
+    else build_short_page();
+    last = source == EVENT_OVERFLOW ? MADE_BASE + 255 : MADE_BASE;
     write_register(ADDR_NATTS, 32'd1, 0);
     write_register(ADDR_SCHEMA, 32'h2F, 0);
     write_register(ADDR_PROJ_COUNT, 32'd1, 0);
     write_register(ADDR_CTRL, 32'h1, 0);
-    send_beats(MADE_BASE, 255);
+    send_beats(MADE_BASE, last - MADE_BASE);
     wait_core_cycles(20);
     @(negedge reg_clk);
     fork
       begin
         wait_reg_cycles(REQUEST_DELAY);
-        reg_access(1, clear_status ? ADDR_IRQ_STATUS : ADDR_PERF_CLEAR, clear_status ? 32'h4 : 32'h0, 1, rdata, error,
-                   acked);
+        reg_access(1, clear_status ? ADDR_IRQ_STATUS : ADDR_PERF_CLEAR, clear_status ? target.mask : 32'h0, 1, rdata,
+                   error, acked);
       end
       begin
         wait_core_cycles(lead);
-        send_beats(MADE_BASE + 255, 1);
+        send_beats(last, 1);
       end
     join
     if (!acked || error !== 1'b0)
-      fail($sformatf("single_row: %s write: acknowledge %b, reg_err %b", clear_status ? "IRQ_STATUS" : "PERF_CLEAR",
-                     acked, error));
+      fail($sformatf("%s: %s write: acknowledge %b, reg_err %b", target.trial,
+                     clear_status ? "IRQ_STATUS" : "PERF_CLEAR", acked, error));
     distance = int'(last_beat_cycle - request_cycle);
     finish_case();
-    read_register(ADDR_ROWS_OVERFLOW, count);
+    read_register(target.address, count);
     read_register(ADDR_IRQ_STATUS, status);
   endtask
 
-  // Each kind of write is swept across the cycle in which the row counts.
-  // PERF_CLEAR in that cycle loses the row from ROWS_OVERFLOW, and a clear of
-  // OVERFLOW in that cycle leaves it set, so OVERFLOW must be found set from
-  // exactly one distance earlier than the count.
-  task automatic sweep_overflow_clear();
+  // Each kind of write is swept across the cycle in which the event counts.
+  // PERF_CLEAR in that cycle loses the event from its counter, and a clear of
+  // the event's bit in that cycle leaves the bit set, so the bit must be found
+  // set from exactly one distance earlier than the count.
+  task automatic sweep_event_clear(input int source);
+    sweep_event_t target;
     int distance;
     int lead;
     int offset [2];
@@ -1959,6 +2050,7 @@
     string outcomes;
     logic [31:0] count;
     logic [31:0] status;
+    target = sweep_event(source);
     for (int kind = 0; kind < 2; kind++) begin
       offset[kind] = int'(REQUEST_DELAY * reg_period_ns / core_period_ns);
       for (int point = 0; point < SWEEP_POINTS; point++) begin
@@ -1970,19 +2062,20 @@
     for (int point = 0; point < SWEEP_POINTS && !finished; point++)
       for (int kind = 0; kind < 2; kind++)
         for (int attempt = 0; attempt < 4 && !seen[kind][point] && !finished; attempt++) begin
-          lead = SWEEP_FIRST + point + offset[kind];
+          lead = target.first + point + offset[kind];
           if (lead < 0) lead = 0;
-          overflow_trial(kind, lead, distance, count, status);
+          event_trial(source, kind, lead, distance, count, status);
           offset[kind] = lead - distance;
-          if (kind == 0 && (count > 32'd1 || status !== 32'h5))
-            fail($sformatf("single_row: PERF_CLEAR at distance %0d: ROWS_OVERFLOW %0d, IRQ_STATUS %08h, %s",
-                           distance, count, status, "expected 0 or 1 and 00000005"));
-          if (kind == 1 && (count !== 32'd1 || status[1:0] !== 2'b01 || status[31:3] !== '0))
-            fail($sformatf("single_row: OVERFLOW cleared at distance %0d: ROWS_OVERFLOW %0d, IRQ_STATUS %08h, %s",
-                           distance, count, status, "expected 1 and 00000001 or 00000005"));
-          if (distance >= SWEEP_FIRST && distance < SWEEP_FIRST + SWEEP_POINTS) begin
-            seen[kind][distance - SWEEP_FIRST] = 1;
-            after[kind][distance - SWEEP_FIRST] = kind == 0 ? count[0] : status[2];
+          if (kind == 0 && (count > 32'd1 || status !== (target.others | target.mask)))
+            fail($sformatf("%s: PERF_CLEAR at distance %0d: %s %0d, IRQ_STATUS %08h, expected 0 or 1 and %08h",
+                           target.trial, distance, target.counter, count, status, target.others | target.mask));
+          if (kind == 1 && (count !== 32'd1 || (status & ~target.mask) !== target.others))
+            fail($sformatf("%s: %s cleared at distance %0d: %s %0d, IRQ_STATUS %08h, expected 1 and %08h or %08h",
+                           target.trial, target.flag, distance, target.counter, count, status, target.others,
+                           target.others | target.mask));
+          if (distance >= target.first && distance < target.first + SWEEP_POINTS) begin
+            seen[kind][distance - target.first] = 1;
+            after[kind][distance - target.first] = kind == 0 ? count[0] : |(status & target.mask);
           end
         end
 
@@ -1995,30 +2088,28 @@
         if (!seen[kind][point]) continue;
         if (after[kind][point] && first_after[kind] < 0) first_after[kind] = point;
         else if (!after[kind][point] && first_after[kind] >= 0)
-          fail($sformatf("single_row: %s write at distance %0d acts before the row again",
-                         kind ? "IRQ_STATUS" : "PERF_CLEAR", SWEEP_FIRST + point));
+          fail($sformatf("%s: %s write at distance %0d acts before the event again", target.trial,
+                         kind ? "IRQ_STATUS" : "PERF_CLEAR", target.first + point));
       end
-      if (kind == 0)
-        note($sformatf("single_row: PERF_CLEAR writes at distances %0d to %0d, ROWS_OVERFLOW after each: %s",
-                       SWEEP_FIRST, SWEEP_FIRST + SWEEP_POINTS - 1, outcomes));
-      else
-        note($sformatf("single_row: IRQ_STATUS writes at distances %0d to %0d, OVERFLOW after each: %s", SWEEP_FIRST,
-                       SWEEP_FIRST + SWEEP_POINTS - 1, outcomes));
+      note($sformatf("%s: %s writes at distances %0d to %0d, %s after each: %s", target.trial,
+                     kind ? "IRQ_STATUS" : "PERF_CLEAR", target.first, target.first + SWEEP_POINTS - 1,
+                     kind ? target.flag : target.counter, outcomes));
       if (first_after[kind] > 0 && !seen[kind][first_after[kind] - 1]) begin
-        fail($sformatf("single_row: no %s write at distance %0d", kind ? "IRQ_STATUS" : "PERF_CLEAR",
-                       SWEEP_FIRST + first_after[kind] - 1));
+        fail($sformatf("%s: no %s write at distance %0d", target.trial, kind ? "IRQ_STATUS" : "PERF_CLEAR",
+                       target.first + first_after[kind] - 1));
         first_after[kind] = -1;
       end
     end
     if (first_after[0] < 1 || first_after[1] < 1)
-      fail($sformatf("single_row: distances %0d to %0d do not span the row's cycle", SWEEP_FIRST,
-                     SWEEP_FIRST + SWEEP_POINTS - 1));
+      fail($sformatf("%s: distances %0d to %0d do not span the event's cycle", target.trial, target.first,
+                     target.first + SWEEP_POINTS - 1));
     else if (first_after[1] != first_after[0] - 1)
-      fail($sformatf("single_row: OVERFLOW set from distance %0d, ROWS_OVERFLOW counts from %0d, expected %0d",
-                     SWEEP_FIRST + first_after[1], SWEEP_FIRST + first_after[0], SWEEP_FIRST + first_after[0] - 1));
+      fail($sformatf("%s: %s set from distance %0d, %s counts from %0d, expected %0d", target.trial, target.flag,
+                     target.first + first_after[1], target.counter, target.first + first_after[0],
+                     target.first + first_after[0] - 1));
     else
-      note($sformatf("single_row: a write at distance %0d lands in the row's cycle: %s", SWEEP_FIRST + first_after[1],
-                     "ROWS_OVERFLOW 0 after PERF_CLEAR, OVERFLOW kept after its clear"));
+      note($sformatf("%s: a write at distance %0d lands in the event's cycle: %s 0 after PERF_CLEAR, %s %s",
+                     target.trial, target.first + first_after[1], target.counter, target.flag, "kept after its clear"));
   endtask
 
   task automatic test_irq_overflow();
@@ -2038,7 +2129,7 @@
     check_register(ADDR_IRQ_STATUS, 32'h1, 0);
     check_irq_level(1'b0);
 
-    // a rejected page sets ERROR alone
+    // a rejected page sets ERROR and REJECTED
     clear_expectation("rejected");
     make_page(MADE_BASE, 256, 16'd0, 16'd0, 16'd0, 16'h0000, 1);
     expect_header_only(chunks, 8, 8'h00);
@@ -2048,9 +2139,9 @@
     units++;
     chunks++;
     check_register(ADDR_PAGES_REJECTED, 32'd1, 0);
-    check_register(ADDR_IRQ_STATUS, 32'h3, 0);
+    check_register(ADDR_IRQ_STATUS, 32'hB, 0);
     check_irq_level(1'b0);
-    write_register(ADDR_IRQ_STATUS, 32'h3, 0);
+    write_register(ADDR_IRQ_STATUS, 32'hB, 0);
 
     // overflow rows
     write_register(ADDR_PERF_CLEAR, 32'h0, 0);
@@ -2067,7 +2158,7 @@
     write_register(ADDR_IRQ_ENABLE, 32'h3, 0);
     check_irq_level(1'b0);
     write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFC, 0);
-    check_register(ADDR_IRQ_ENABLE, 32'h4, 0);
+    check_register(ADDR_IRQ_ENABLE, 32'hC, 0);
     check_irq_level(1'b1);
     write_register(ADDR_IRQ_ENABLE, 32'h0, 0);
     check_irq_level(1'b0);
@@ -2125,7 +2216,120 @@
     check_register(ADDR_IRQ_STATUS, 32'h1, 0);
     check_irq_level(1'b0);
 
-    sweep_overflow_clear();
+    sweep_event_clear(EVENT_OVERFLOW);
+  endtask
+
+  task automatic test_irq_rejected();
+    int units;
+    int chunks;
+    clear_expectation("irq_rejected");
+    case_loaded_once = 1;
+    units = 0;
+    chunks = 0;
+
+    // accepted pages, with REJECTED alone enabled
+    configure_pattern();
+    write_register(ADDR_IRQ_ENABLE, 32'h8, 0);
+    check_register(ADDR_IRQ_ENABLE, 32'h8, 0);
+    run_pattern_pages(2, PATTERN_CLEAN, units, chunks);
+    check_pattern_counters();
+    check_register(ADDR_IRQ_STATUS, 32'h1, 0);
+    check_irq_level(1'b0);
+    write_register(ADDR_PERF_CLEAR, 32'h0, 0);
+    run_pattern_pages(2, PATTERN_MALFORMED, units, chunks);
+    if (pattern_malformed == 0) fail("pattern: no malformed rows");
+    check_pattern_counters();
+    check_register(ADDR_IRQ_STATUS, 32'h7, 0);
+    check_irq_level(1'b0);
+
+    // a dropped line pointer in an accepted page
+    write_register(ADDR_IRQ_STATUS, 32'hF, 0);
+    write_register(ADDR_PERF_CLEAR, 32'h0, 0);
+    clear_expectation("dropped_pointer");
+    make_page(MADE_BASE, 256, 16'd28, 16'd8168, 16'd8192, 16'h2004, 1);
+    stim_mem[MADE_BASE][223:192] = 32'd8168 | (32'd1 << 15) | (32'd20 << 17);
+    expect_header_only(chunks, 8, 8'h00);
+    write_register(ADDR_CTRL, 32'h1, 0);
+    send_beats(MADE_BASE, 256);
+    finish_case();
+    chunks++;
+    check_register(ADDR_PAGES, 32'd1, 0);
+    check_register(ADDR_PAGES_REJECTED, 32'd0, 0);
+    check_register(ADDR_POINTERS_BAD, 32'd1, 0);
+    check_register(ADDR_IRQ_STATUS, 32'h3, 0);
+    check_irq_level(1'b0);
+
+    // a page cut short by page_tlast
+    write_register(ADDR_IRQ_STATUS, 32'h3, 0);
+    clear_expectation("framing");
+    make_page(MADE_BASE, 10, 16'd24, 16'd8192, 16'd8192, 16'h2004, 0);
+    write_register(ADDR_CTRL, 32'h1, 0);
+    send_beats(MADE_BASE, 10);
+    finish_case();
+    check_register(ADDR_PAGES_REJECTED, 32'd1, 0);
+    check_register(ADDR_IRQ_STATUS, 32'hA, 0);
+    check_irq_level(1'b1);
+
+    // write 1 to clear
+    write_register(ADDR_IRQ_STATUS, 32'hFFFF_FFF7, 0);
+    check_register(ADDR_IRQ_STATUS, 32'h8, 0);
+    check_irq_level(1'b1);
+    write_register(ADDR_IRQ_STATUS, 32'h8, 0);
+    check_register(ADDR_IRQ_STATUS, 32'h0, 0);
+    check_irq_level(1'b0);
+
+    // a page that runs past beat 256, its batch mark on the discarded last beat
+    clear_expectation("framing");
+    make_page(MADE_BASE, 260, 16'd24, 16'd8192, 16'd8192, 16'h2004, 1);
+    expect_header_only(chunks, 8, 8'h00);
+    write_register(ADDR_CTRL, 32'h1, 0);
+    send_beats(MADE_BASE, 260);
+    finish_case();
+    chunks++;
+    check_register(ADDR_PAGES_REJECTED, 32'd2, 0);
+    check_register(ADDR_IRQ_STATUS, 32'hB, 0);
+    check_irq_level(1'b1);
+
+    // pages rejected by their header: layout version 5, pd_lower not a multiple of 4
+    write_register(ADDR_IRQ_STATUS, 32'hF, 0);
+    check_irq_level(1'b0);
+    clear_expectation("header");
+    make_page(MADE_BASE, 256, 16'd24, 16'd8192, 16'd8192, 16'h2005, 0);
+    make_page(MADE_BASE + 256, 256, 16'd26, 16'd8192, 16'd8192, 16'h2004, 1);
+    expect_header_only(chunks, 8, 8'h00);
+    write_register(ADDR_CTRL, 32'h1, 0);
+    send_beats(MADE_BASE, 512);
+    finish_case();
+    check_register(ADDR_PAGES, 32'd1, 0);
+    check_register(ADDR_PAGES_REJECTED, 32'd4, 0);
+    check_register(ADDR_IRQ_STATUS, 32'hB, 0);
+    check_irq_level(1'b1);
+
+    // enables, with REJECTED alone set
+    write_register(ADDR_IRQ_STATUS, 32'h3, 0);
+    check_register(ADDR_IRQ_STATUS, 32'h8, 0);
+    check_irq_level(1'b1);
+    write_register(ADDR_IRQ_ENABLE, 32'h7, 0);
+    check_irq_level(1'b0);
+    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFF8, 0);
+    check_register(ADDR_IRQ_ENABLE, 32'h8, 0);
+    check_irq_level(1'b1);
+    write_register(ADDR_IRQ_ENABLE, 32'h0, 0);
+    check_irq_level(1'b0);
+    write_register(ADDR_IRQ_ENABLE, 32'h8, 0);
+    check_irq_level(1'b1);
+
+    // PERF_CLEAR leaves the bit, and a core reset clears it with its enable
+    write_register(ADDR_PERF_CLEAR, 32'h0, 0);
+    check_register(ADDR_PAGES_REJECTED, 32'd0, 0);
+    check_register(ADDR_IRQ_STATUS, 32'h8, 0);
+    check_irq_level(1'b1);
+    pulse_core_reset(8, 1);
+    check_irq_level(1'b0);
+    check_register(ADDR_IRQ_STATUS, 32'h0, 0);
+    check_register(ADDR_IRQ_ENABLE, 32'h0, 0);
+
+    sweep_event_clear(EVENT_REJECTED);
   endtask
 
   // run settings
@@ -2194,6 +2398,7 @@
       end
       "registers": ;
       "irq_overflow": ;
+      "irq_rejected": ;
       default: ;
     endcase
   endtask
@@ -2266,6 +2471,9 @@
     page_beat_in_page = 0;
     page_starts = 0;
     last_beat_cycle = 0;
+    frame_beats = 0;
+    frame_discarding = 0;
+    frame_header_good = 0;
     stall_left = 0;
     chunk_holding = 0;
     held_data = '0;
@@ -2274,9 +2482,10 @@
     last_chunk_cycle = 0;
     reg_busy = 0;
     irq_watch = 0;
-    irq_enable_value = 3'b000;
+    irq_enable_value = 4'b0000;
     irq_expected = 0;
     overflow_expected = 0;
+    rejected_expected = 0;
     irq_unsure = 0;
     irq_settle = 0;
     background_stop = 1;
@@ -2364,6 +2573,7 @@
       "reset_length": test_reset_length();
       "registers": test_registers();
       "irq_overflow": test_irq_overflow();
+      "irq_rejected": test_irq_rejected();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -20,6 +20,7 @@
   "+test=reset_length +seed=8"
   "+test=registers +seed=9"
   "+test=irq_overflow +seed=10"
+  "+test=irq_rejected +seed=11"
 )
 if [ $# -gt 0 ]; then
   runs=("$@")
