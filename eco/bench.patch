--- a/design.json
+++ b/design.json
@@ -75,7 +75,8 @@
       "+test=core_reset +seed=6",
       "+test=reg_reset +seed=7",
       "+test=reset_length +seed=8",
-      "+test=registers +seed=9"
+      "+test=registers +seed=9",
+      "+test=irq_overflow +seed=10"
     ],
     "timescale": "1ns/1ps"
   },
--- a/tb/r2c_tb.sv
+++ b/tb/r2c_tb.sv
@@ -12,6 +12,9 @@
   localparam int IDLE_POLLS = 600;
   localparam int ERROR_LIMIT = 200;
   localparam int MISMATCH_REPORTS = 6;
+  localparam int REQUEST_DELAY = 8;
+  localparam int SWEEP_FIRST = -26;
+  localparam int SWEEP_POINTS = 15;
 
   localparam logic [31:0] ID_VALUE = 32'h5232_4301;
   localparam logic [31:0] CHUNK_MARKER = 32'h3143_3252;
@@ -145,6 +148,7 @@
   int          unknown_cycles;
   longint      last_progress;
   logic        request_at_edge;
+  longint      request_cycle;
 
   // case data
   logic [263:0] stim_mem [STIM_DEPTH];
@@ -176,6 +180,7 @@
   int          page_beat_in_page;
   int          page_starts;
   longint      page_start_cycle [MAX_PAGES];
+  longint      last_beat_cycle;
 
   // chunk receiver
   int          stall_left;
@@ -188,8 +193,9 @@
   // register port
   bit          reg_busy;
   bit          irq_watch;
-  logic [1:0]  irq_enable_value;
+  logic [2:0]  irq_enable_value;
   bit          irq_expected;
+  bit          overflow_expected;
   bit          irq_unsure;
   int          irq_settle;
   bit          background_stop;
@@ -316,6 +322,7 @@
       if (reg_reset_edges >= 4) reg_live = 1;
       if (core_reset_edges >= 4) core_reset_reg_edges++;
       else core_reset_reg_edges = 0;
+      if (reg_req === 1'b1 && request_at_edge !== 1'b1) request_cycle = core_cycle;
       request_at_edge = reg_req;
       if (irq_settle < 1000) irq_settle++;
       if (reg_rst_n == 1'b0) irq_settle = 0;
@@ -406,7 +413,10 @@
           page_start_cycle[page_starts] = core_cycle;
           page_starts++;
         end
-        if (page_tlast) page_beat_in_page = 0;
+        if (page_tlast) begin
+          page_beat_in_page = 0;
+          last_beat_cycle = core_cycle;
+        end
         else page_beat_in_page++;
         beat_next++;
         last_progress = core_cycle;
@@ -543,6 +553,9 @@
     end
     expected = expected_beat(rx_index);
     if ({last, data} !== expected) report_mismatch(rx_index, expected, {last, data});
+    if (beat_kind[rx_index] == KIND_VALIDITY)
+      for (int j = 0; j < 8; j++)
+        if (beat_first_row[rx_index] + j < beat_rows[rx_index] && expected[32 * j + 8]) overflow_expected = 1;
     if (expected[256] && beat_kind[rx_index] != KIND_UNKNOWN && expect_mem[beat_header[rx_index] + 1][96]) begin
       batch_ends_seen++;
       irq_expected = 1;
@@ -641,9 +654,11 @@
           irq_expected = 0;
           irq_settle = 0;
         end
+        if (command_write && command_address == ADDR_IRQ_STATUS && command_data[2] && result_error === 1'b0)
+          overflow_expected = 0;
         if (command_write && command_address == ADDR_CTRL && result_error === 1'b0) enabled = command_data[0];
         if (command_write && command_address == ADDR_IRQ_ENABLE && result_error === 1'b0)
-          irq_enable_value = command_data[1:0];
+          irq_enable_value = command_data[2:0];
         if (command_write && command_address == ADDR_CTRL && command_data[0] && result_error !== 1'b0 && !enabled)
           expect_tready_low = 1;
         if (command_check != 0 && result_error !== command_expect_error)
@@ -737,8 +752,9 @@
     enabled = 0;
     expect_tready_low = 1;
     irq_watch = 0;
-    irq_enable_value = 2'b00;
+    irq_enable_value = 3'b000;
     irq_expected = 0;
+    overflow_expected = 0;
   endfunction
 
   task automatic assert_core_reset(input bit partner_resets);
@@ -898,6 +914,7 @@
   // runs the stimulus until its end, or until beat_limit more beats have been sent
   task automatic stimulus_engine();
     logic [263:0] word;
+    logic [31:0] data;
     int sent;
     int first;
     int count;
@@ -926,8 +943,11 @@
           stim_pos++;
         end
         else if (word[263:256] == OP_READ) begin
-          check_register(word[39:32], word[31:0], word[40]);
-          if (word[39:32] == ADDR_IRQ_STATUS && !word[40] && !enabled) check_irq_level(|(word[1:0] & irq_enable_value));
+          // case files give IRQ_STATUS bits 1:0 only, and OVERFLOW follows the validity words received
+          data = word[31:0];
+          if (word[39:32] == ADDR_IRQ_STATUS) data[2] = overflow_expected;
+          check_register(word[39:32], data, word[40]);
+          if (word[39:32] == ADDR_IRQ_STATUS && !word[40] && !enabled) check_irq_level(|(data[2:0] & irq_enable_value));
           stim_pos++;
         end
         else if (word[263:256] == OP_DISABLE) begin
@@ -1025,12 +1045,24 @@
 
   localparam int PATTERN_ATTRIBUTES = 10;
 
+  // clean pages have no short tuples, so that no row overflows, and malformed
+  // pages give a quarter of their tuples a t_hoff of 28
+  localparam int PATTERN_MIXED = 0;
+  localparam int PATTERN_CLEAN = 1;
+  localparam int PATTERN_MALFORMED = 2;
+
+  // the batch built last
+  int pattern_pages;
+  int pattern_chunks;
+  int pattern_overflows;
+  int pattern_malformed;
+
   function automatic int pattern_attribute(input int column);
     return column < 2 ? column : (column < 6 ? column + 1 : column + 2);
   endfunction
 
   // builds one page in page_bytes and its rows from row_base on; returns the row count
-  function automatic int make_pattern_page(input int row_base, input int page_number);
+  function automatic int make_pattern_page(input int row_base, input int page_number, input int kind);
     int pointers;
     int offset;
     int natts;
@@ -1040,6 +1072,7 @@
     int rows;
     bit has_null;
     bit overflow;
+    bit malformed;
     logic [7:0] bitmap [2];
     logic [31:0] noise;
     logic [31:0] pointer;
@@ -1071,6 +1104,8 @@
             has_null = 0;
           end
         endcase
+        if (kind != PATTERN_MIXED && natts < PATTERN_ATTRIBUTES) natts = PATTERN_ATTRIBUTES;
+        malformed = kind == PATTERN_MALFORMED && noise[31:30] == 2'd0;
         bitmap[0] = has_null ? 8'(random_word(STREAM_MAIN)) : 8'hFF;
         bitmap[1] = has_null ? 8'(random_word(STREAM_MAIN)) : 8'hFF;
         present = 0;
@@ -1080,7 +1115,7 @@
         page_bytes[offset + 18] = 8'(natts);
         page_bytes[offset + 19] = {noise[12:8], 3'(natts >> 8)};
         page_bytes[offset + 20] = {noise[19:13], has_null};
-        page_bytes[offset + 22] = has_null ? 8'd32 : 8'd24;
+        page_bytes[offset + 22] = malformed ? 8'd28 : has_null ? 8'd32 : 8'd24;
         if (has_null) begin
           page_bytes[offset + 23] = bitmap[0];
           page_bytes[offset + 24] = bitmap[1];
@@ -1089,10 +1124,11 @@
 
         // expected row
         value_offset = offset + (has_null ? 32 : 24);
-        overflow = natts <= 9;
+        overflow = natts <= 9 || malformed;
         pattern_validity[row_base + rows] = {14'(page_number), 9'(index + 1), overflow, 8'h00};
+        pattern_malformed += int'(malformed);
         for (int c = 0; c < 8; c++) pattern_words[row_base + rows][c] = '0;
-        for (int a = 0; a < PATTERN_ATTRIBUTES; a++) begin
+        for (int a = 0; a < PATTERN_ATTRIBUTES && !malformed; a++) begin
           if (a < natts && bitmap[a / 8][a % 8]) begin
             for (int c = 0; c < 8; c++)
               if (pattern_attribute(c) == a) begin
@@ -1161,47 +1197,70 @@
     for (int i = header; i < exp_count; i++) beat_kind[i] = KIND_UNKNOWN;
   endfunction
 
-  task automatic run_pattern_batch(input int pages);
+  // page and chunk numbers count from the last core reset
+  task automatic build_pattern_batch(input int pages, input int kind, input int first_page, input int first_chunk);
     int rows;
     int total;
-    int chunks;
-    int overflows;
     int first;
-    if (case_loaded_once) pulse_core_reset(8, 1);
-    case_loaded_once = 1;
     clear_expectation("pattern");
+    pattern_malformed = 0;
     total = 0;
     for (int page = 0; page < pages; page++) begin
-      rows = make_pattern_page(total, page);
+      rows = make_pattern_page(total, first_page + page, kind);
       store_page(MADE_BASE + 256 * page, page == pages - 1);
       total += rows;
     end
-    chunks = 0;
+    pattern_pages = pages;
+    pattern_chunks = 0;
     for (first = 0; first + 128 <= total; first += 128) begin
-      expect_pattern_chunk(chunks, first, 128, 0);
-      chunks++;
+      expect_pattern_chunk(first_chunk + pattern_chunks, first, 128, 0);
+      pattern_chunks++;
     end
-    expect_pattern_chunk(chunks, first, total - first, 1);
-    chunks++;
+    expect_pattern_chunk(first_chunk + pattern_chunks, first, total - first, 1);
+    pattern_chunks++;
     analyse_expectation();
-    overflows = 0;
-    for (int row = 0; row < total; row++) overflows += int'(pattern_validity[row][8]);
-    note($sformatf("case pattern: %0d pages, %0d rows, %0d chunk beats expected", pages, total, exp_count));
+    pattern_overflows = 0;
+    for (int row = 0; row < total; row++) pattern_overflows += int'(pattern_validity[row][8]);
+    note($sformatf("case pattern: %0d pages, %0d rows (%0d overflow, %0d malformed), %0d chunk beats expected", pages,
+                   total, pattern_overflows, pattern_malformed, exp_count));
+  endtask
 
+  task automatic configure_pattern();
     write_register(ADDR_NATTS, 32'(PATTERN_ATTRIBUTES), 0);
     for (int a = 0; a < PATTERN_ATTRIBUTES; a++) write_register(ADDR_SCHEMA + 8'(a), a == 9 ? 32'h2F : 32'h0F, 0);
     write_register(ADDR_PROJ_COUNT, 32'd8, 0);
     for (int c = 0; c < 8; c++) write_register(ADDR_PROJ_ATTR + 8'(c), 32'(pattern_attribute(c)), 0);
+  endtask
+
+  // for counters cleared before the batch
+  task automatic check_pattern_counters();
+    check_register(ADDR_PAGES, 32'(pattern_pages), 0);
+    check_register(ADDR_PAGES_REJECTED, 32'd0, 0);
+    check_register(ADDR_POINTERS_BAD, 32'd0, 0);
+    check_register(ADDR_TUPLES_BAD, 32'(pattern_malformed), 0);
+    check_register(ADDR_ROWS_OVERFLOW, 32'(pattern_overflows), 0);
+    check_register(ADDR_CHUNKS, 32'(pattern_chunks), 0);
+  endtask
+
+  task automatic run_pattern_pages(input int pages, input int kind, inout int units, inout int chunks);
+    build_pattern_batch(pages, kind, units, chunks);
     write_register(ADDR_CTRL, 32'h1, 0);
     send_beats(MADE_BASE, 256 * pages);
     finish_case();
-    check_register(ADDR_PAGES, 32'(pages), 0);
-    check_register(ADDR_PAGES_REJECTED, 32'd0, 0);
-    check_register(ADDR_POINTERS_BAD, 32'd0, 0);
-    check_register(ADDR_TUPLES_BAD, 32'd0, 0);
-    check_register(ADDR_ROWS_OVERFLOW, 32'(overflows), 0);
-    check_register(ADDR_CHUNKS, 32'(chunks), 0);
-    check_register(ADDR_IRQ_STATUS, 32'h1, 0);
+    units += pages;
+    chunks += pattern_chunks;
+  endtask
+
+  task automatic run_pattern_batch(input int pages);
+    if (case_loaded_once) pulse_core_reset(8, 1);
+    case_loaded_once = 1;
+    build_pattern_batch(pages, PATTERN_MIXED, 0, 0);
+    configure_pattern();
+    write_register(ADDR_CTRL, 32'h1, 0);
+    send_beats(MADE_BASE, 256 * pages);
+    finish_case();
+    check_pattern_counters();
+    check_register(ADDR_IRQ_STATUS, pattern_overflows > 0 ? 32'h5 : 32'h1, 0);
   endtask
 
   // background register traffic, for resets in mid-transfer
@@ -1658,16 +1717,16 @@
     check_register(ADDR_PROJ_COUNT, 32'h9, 0);
     for (int c = 0; c < 8; c++) write_register(ADDR_PROJ_ATTR + 8'(c), 32'hFFFF_FFC0 | 32'((c * 9 + 5) % 64), 0);
     for (int c = 0; c < 8; c++) check_register(ADDR_PROJ_ATTR + 8'(c), 32'((c * 9 + 5) % 64), 0);
-    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFC, 0);
+    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFF8, 0);
     check_register(ADDR_IRQ_ENABLE, 32'h0, 0);
     write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 0);
-    check_register(ADDR_IRQ_ENABLE, 32'h3, 0);
+    check_register(ADDR_IRQ_ENABLE, 32'h7, 0);
     write_register(ADDR_IRQ_ENABLE, 32'h0, 0);
     write_register(ADDR_CTRL, 32'hFFFF_FFFE, 0);
     check_register(ADDR_CTRL, 32'h0, 0);
     for (int a = 0; a < 64; a++) write_register(ADDR_SCHEMA + 8'(a), 32'hFFFF_FFC0 | 32'((a * 37 + 11) % 64), 0);
     for (int a = 0; a < 64; a++) check_register(ADDR_SCHEMA + 8'(a), 32'((a * 37 + 11) % 64), 0);
-    write_register(ADDR_IRQ_STATUS, 32'h3, 0);
+    write_register(ADDR_IRQ_STATUS, 32'h7, 0);
     check_register(ADDR_IRQ_STATUS, 32'h0, 0);
 
     // read-only and write-only registers
@@ -1824,6 +1883,251 @@
     finish_case();
   endtask
 
+  // one row in the last beat of a page, its only projected attribute missing
+  // with MISSING set, so that the row overflows a fixed time after that beat
+  task automatic build_single_row();
+    logic [259:0] beat;
+    clear_expectation("single_row");
+    make_page(MADE_BASE, 256, 16'd28, 16'd8168, 16'd8192, 16'h2004, 1);
+    stim_mem[MADE_BASE][223:192] = 32'd8168 | (32'd1 << 15) | (32'd24 << 17);
+    stim_mem[MADE_BASE + 255][247:240] = 8'd24;
+    beat = '0;
+    beat[31:0] = CHUNK_MARKER;
+    beat[79:64] = 16'd1;
+    beat[87:80] = 8'd1;
+    beat[96] = 1'b1;
+    expect_mem[1] = beat;
+    expect_mem[2] = '0;
+    expect_mem[3] = '0;
+    beat = '0;
+    beat[31:0] = {14'd0, 9'd1, 1'b1, 8'h00};
+    beat[256] = 1'b1;
+    expect_mem[4] = beat;
+    exp_count = 4;
+    analyse_expectation();
+  endtask
+
+  // The row's last beat is offered lead core_clk cycles after a reg_clk edge,
+  // and a PERF_CLEAR or a write of 1 to OVERFLOW is requested REQUEST_DELAY
+  // reg_clk cycles after that edge. The distance from the request to the beat
+  // is measured, because the phase of the two clocks moves it by a cycle.
+  task automatic overflow_trial(input bit clear_status, input int lead, output int distance,
+                                output logic [31:0] count, output logic [31:0] status);
+    logic [31:0] rdata;
+    logic error;
+    bit acked;
+    pulse_core_reset(8, 1);
+    build_single_row();
+    write_register(ADDR_NATTS, 32'd1, 0);
+    write_register(ADDR_SCHEMA, 32'h2F, 0);
+    write_register(ADDR_PROJ_COUNT, 32'd1, 0);
+    write_register(ADDR_CTRL, 32'h1, 0);
+    send_beats(MADE_BASE, 255);
+    wait_core_cycles(20);
+    @(negedge reg_clk);
+    fork
+      begin
+        wait_reg_cycles(REQUEST_DELAY);
+        reg_access(1, clear_status ? ADDR_IRQ_STATUS : ADDR_PERF_CLEAR, clear_status ? 32'h4 : 32'h0, 1, rdata, error,
+                   acked);
+      end
+      begin
+        wait_core_cycles(lead);
+        send_beats(MADE_BASE + 255, 1);
+      end
+    join
+    if (!acked || error !== 1'b0)
+      fail($sformatf("single_row: %s write: acknowledge %b, reg_err %b", clear_status ? "IRQ_STATUS" : "PERF_CLEAR",
+                     acked, error));
+    distance = int'(last_beat_cycle - request_cycle);
+    finish_case();
+    read_register(ADDR_ROWS_OVERFLOW, count);
+    read_register(ADDR_IRQ_STATUS, status);
+  endtask
+
+  // Each kind of write is swept across the cycle in which the row counts.
+  // PERF_CLEAR in that cycle loses the row from ROWS_OVERFLOW, and a clear of
+  // OVERFLOW in that cycle leaves it set, so OVERFLOW must be found set from
+  // exactly one distance earlier than the count.
+  task automatic sweep_overflow_clear();
+    int distance;
+    int lead;
+    int offset [2];
+    int first_after [2];
+    bit seen [2][SWEEP_POINTS];
+    bit after [2][SWEEP_POINTS];
+    string outcomes;
+    logic [31:0] count;
+    logic [31:0] status;
+    for (int kind = 0; kind < 2; kind++) begin
+      offset[kind] = int'(REQUEST_DELAY * reg_period_ns / core_period_ns);
+      for (int point = 0; point < SWEEP_POINTS; point++) begin
+        seen[kind][point] = 0;
+        after[kind][point] = 0;
+      end
+    end
+
+    for (int point = 0; point < SWEEP_POINTS && !finished; point++)
+      for (int kind = 0; kind < 2; kind++)
+        for (int attempt = 0; attempt < 4 && !seen[kind][point] && !finished; attempt++) begin
+          lead = SWEEP_FIRST + point + offset[kind];
+          if (lead < 0) lead = 0;
+          overflow_trial(kind, lead, distance, count, status);
+          offset[kind] = lead - distance;
+          if (kind == 0 && (count > 32'd1 || status !== 32'h5))
+            fail($sformatf("single_row: PERF_CLEAR at distance %0d: ROWS_OVERFLOW %0d, IRQ_STATUS %08h, %s",
+                           distance, count, status, "expected 0 or 1 and 00000005"));
+          if (kind == 1 && (count !== 32'd1 || status[1:0] !== 2'b01 || status[31:3] !== '0))
+            fail($sformatf("single_row: OVERFLOW cleared at distance %0d: ROWS_OVERFLOW %0d, IRQ_STATUS %08h, %s",
+                           distance, count, status, "expected 1 and 00000001 or 00000005"));
+          if (distance >= SWEEP_FIRST && distance < SWEEP_FIRST + SWEEP_POINTS) begin
+            seen[kind][distance - SWEEP_FIRST] = 1;
+            after[kind][distance - SWEEP_FIRST] = kind == 0 ? count[0] : status[2];
+          end
+        end
+
+    // a distance that the clock phase skipped matters only next to the change
+    for (int kind = 0; kind < 2; kind++) begin
+      outcomes = "";
+      first_after[kind] = -1;
+      for (int point = 0; point < SWEEP_POINTS; point++) begin
+        outcomes = {outcomes, !seen[kind][point] ? "-" : after[kind][point] ? "1" : "0"};
+        if (!seen[kind][point]) continue;
+        if (after[kind][point] && first_after[kind] < 0) first_after[kind] = point;
+        else if (!after[kind][point] && first_after[kind] >= 0)
+          fail($sformatf("single_row: %s write at distance %0d acts before the row again",
+                         kind ? "IRQ_STATUS" : "PERF_CLEAR", SWEEP_FIRST + point));
+      end
+      if (kind == 0)
+        note($sformatf("single_row: PERF_CLEAR writes at distances %0d to %0d, ROWS_OVERFLOW after each: %s",
+                       SWEEP_FIRST, SWEEP_FIRST + SWEEP_POINTS - 1, outcomes));
+      else
+        note($sformatf("single_row: IRQ_STATUS writes at distances %0d to %0d, OVERFLOW after each: %s", SWEEP_FIRST,
+                       SWEEP_FIRST + SWEEP_POINTS - 1, outcomes));
+      if (first_after[kind] > 0 && !seen[kind][first_after[kind] - 1]) begin
+        fail($sformatf("single_row: no %s write at distance %0d", kind ? "IRQ_STATUS" : "PERF_CLEAR",
+                       SWEEP_FIRST + first_after[kind] - 1));
+        first_after[kind] = -1;
+      end
+    end
+    if (first_after[0] < 1 || first_after[1] < 1)
+      fail($sformatf("single_row: distances %0d to %0d do not span the row's cycle", SWEEP_FIRST,
+                     SWEEP_FIRST + SWEEP_POINTS - 1));
+    else if (first_after[1] != first_after[0] - 1)
+      fail($sformatf("single_row: OVERFLOW set from distance %0d, ROWS_OVERFLOW counts from %0d, expected %0d",
+                     SWEEP_FIRST + first_after[1], SWEEP_FIRST + first_after[0], SWEEP_FIRST + first_after[0] - 1));
+    else
+      note($sformatf("single_row: a write at distance %0d lands in the row's cycle: %s", SWEEP_FIRST + first_after[1],
+                     "ROWS_OVERFLOW 0 after PERF_CLEAR, OVERFLOW kept after its clear"));
+  endtask
+
+  task automatic test_irq_overflow();
+    int units;
+    int chunks;
+    clear_expectation("irq_overflow");
+    case_loaded_once = 1;
+    units = 0;
+    chunks = 0;
+
+    // clean rows, with BATCH_END masked
+    configure_pattern();
+    write_register(ADDR_IRQ_ENABLE, 32'h4, 0);
+    check_register(ADDR_IRQ_ENABLE, 32'h4, 0);
+    run_pattern_pages(2, PATTERN_CLEAN, units, chunks);
+    check_pattern_counters();
+    check_register(ADDR_IRQ_STATUS, 32'h1, 0);
+    check_irq_level(1'b0);
+
+    // a rejected page sets ERROR alone
+    clear_expectation("rejected");
+    make_page(MADE_BASE, 256, 16'd0, 16'd0, 16'd0, 16'h0000, 1);
+    expect_header_only(chunks, 8, 8'h00);
+    write_register(ADDR_CTRL, 32'h1, 0);
+    send_beats(MADE_BASE, 256);
+    finish_case();
+    units++;
+    chunks++;
+    check_register(ADDR_PAGES_REJECTED, 32'd1, 0);
+    check_register(ADDR_IRQ_STATUS, 32'h3, 0);
+    check_irq_level(1'b0);
+    write_register(ADDR_IRQ_STATUS, 32'h3, 0);
+
+    // overflow rows
+    write_register(ADDR_PERF_CLEAR, 32'h0, 0);
+    run_pattern_pages(2, PATTERN_MIXED, units, chunks);
+    if (pattern_overflows == 0) fail("pattern: no row overflows");
+    check_pattern_counters();
+    check_register(ADDR_IRQ_STATUS, 32'h5, 0);
+    check_irq_level(1'b1);
+
+    // enables, with OVERFLOW alone set
+    write_register(ADDR_IRQ_STATUS, 32'h1, 0);
+    check_register(ADDR_IRQ_STATUS, 32'h4, 0);
+    check_irq_level(1'b1);
+    write_register(ADDR_IRQ_ENABLE, 32'h3, 0);
+    check_irq_level(1'b0);
+    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFC, 0);
+    check_register(ADDR_IRQ_ENABLE, 32'h4, 0);
+    check_irq_level(1'b1);
+    write_register(ADDR_IRQ_ENABLE, 32'h0, 0);
+    check_irq_level(1'b0);
+    write_register(ADDR_IRQ_ENABLE, 32'h4, 0);
+    check_irq_level(1'b1);
+
+    // write 1 to clear
+    write_register(ADDR_IRQ_STATUS, 32'hFFFF_FFFB, 0);
+    check_register(ADDR_IRQ_STATUS, 32'h4, 0);
+    check_irq_level(1'b1);
+    write_register(ADDR_IRQ_STATUS, 32'h4, 0);
+    check_register(ADDR_IRQ_STATUS, 32'h0, 0);
+    check_irq_level(1'b0);
+
+    // malformed rows, the only rows that overflow
+    write_register(ADDR_PERF_CLEAR, 32'h0, 0);
+    run_pattern_pages(2, PATTERN_MALFORMED, units, chunks);
+    if (pattern_malformed == 0 || pattern_overflows != pattern_malformed)
+      fail($sformatf("pattern: %0d malformed rows of %0d that overflow", pattern_malformed, pattern_overflows));
+    check_pattern_counters();
+    check_register(ADDR_IRQ_STATUS, 32'h7, 0);
+    check_irq_level(1'b1);
+    write_register(ADDR_IRQ_STATUS, 32'h7, 0);
+    check_register(ADDR_IRQ_STATUS, 32'h0, 0);
+    check_irq_level(1'b0);
+
+    // core reset once OVERFLOW has raised reg_irq, before the batch ends
+    build_pattern_batch(3, PATTERN_MIXED, units, chunks);
+    expect_partial = 1;
+    write_register(ADDR_CTRL, 32'h1, 0);
+    start_beats(MADE_BASE, 256 * 3);
+    while (reg_irq !== 1'b1 && beat_next < beat_end && !finished) @(negedge core_clk);
+    if (beat_next >= beat_end) fail("pattern: reg_irq not raised before the last beat of the batch");
+    note($sformatf("core reset with reg_irq %b, %0d of %0d beats sent, %0d chunk beats received", reg_irq,
+                   beat_next - MADE_BASE, 256 * 3, rx_index));
+    assert_core_reset(1);
+    release_core_reset(8);
+    check_irq_level(1'b0);
+    check_register(ADDR_IRQ_STATUS, 32'h0, 0);
+    check_register(ADDR_IRQ_ENABLE, 32'h0, 0);
+    check_register(ADDR_CTRL, 32'h0, 0);
+    check_register(ADDR_STATUS, 32'h1, 0);
+    check_register(ADDR_NATTS, 32'h0, 0);
+    check_register(ADDR_PROJ_COUNT, 32'h0, 0);
+    check_register(ADDR_SCHEMA + 8'd9, 32'h0, 0);
+    for (int a = 'h10; a <= 'h15; a++) check_register(8'(a), 32'h0, 0);
+
+    // the next batch starts from nothing
+    units = 0;
+    chunks = 0;
+    configure_pattern();
+    write_register(ADDR_IRQ_ENABLE, 32'h4, 0);
+    run_pattern_pages(1, PATTERN_CLEAN, units, chunks);
+    check_pattern_counters();
+    check_register(ADDR_IRQ_STATUS, 32'h1, 0);
+    check_irq_level(1'b0);
+
+    sweep_overflow_clear();
+  endtask
+
   // run settings
 
   task automatic configure_run();
@@ -1889,6 +2193,7 @@
         reg_period_ns = 9.936;
       end
       "registers": ;
+      "irq_overflow": ;
       default: ;
     endcase
   endtask
@@ -1941,6 +2246,7 @@
     unknown_cycles = 0;
     last_progress = 0;
     request_at_edge = 0;
+    request_cycle = 0;
     case_name = "none";
     case_pages = 0;
     stim_pos = 0;
@@ -1959,6 +2265,7 @@
     page_pause = 0;
     page_beat_in_page = 0;
     page_starts = 0;
+    last_beat_cycle = 0;
     stall_left = 0;
     chunk_holding = 0;
     held_data = '0;
@@ -1967,8 +2274,9 @@
     last_chunk_cycle = 0;
     reg_busy = 0;
     irq_watch = 0;
-    irq_enable_value = 2'b00;
+    irq_enable_value = 3'b000;
     irq_expected = 0;
+    overflow_expected = 0;
     irq_unsure = 0;
     irq_settle = 0;
     background_stop = 1;
@@ -2055,6 +2363,7 @@
       "reg_reset": test_reg_reset();
       "reset_length": test_reset_length();
       "registers": test_registers();
+      "irq_overflow": test_irq_overflow();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -19,6 +19,7 @@
   "+test=reg_reset +seed=7"
   "+test=reset_length +seed=8"
   "+test=registers +seed=9"
+  "+test=irq_overflow +seed=10"
 )
 if [ $# -gt 0 ]; then
   runs=("$@")
