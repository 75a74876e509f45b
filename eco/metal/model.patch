--- a/model/r2c_model.py
+++ b/model/r2c_model.py
@@ -61,7 +61,8 @@
 IRQ_BATCH_END = 0x1
 IRQ_ERROR = 0x2
 IRQ_OVERFLOW = 0x4
-IRQ_BITS = IRQ_BATCH_END | IRQ_ERROR | IRQ_OVERFLOW
+IRQ_REJECTED = 0x8
+IRQ_BITS = IRQ_BATCH_END | IRQ_ERROR | IRQ_OVERFLOW | IRQ_REJECTED
 STATUS_IDLE = 0x1
 
 ALIGN_CODES = {1: 0, 2: 1, 4: 2, 8: 3}
@@ -376,8 +377,8 @@
         elif SCHEMA <= addr < SCHEMA + ATTRS:
             self.schema[addr - SCHEMA] = value & 0x3F
         elif addr == PERF_CLEAR:
-            # a row in the cycle of the clear is lost to ROWS_OVERFLOW but still sets OVERFLOW,
-            # which taking the row before the clear gives here
+            # a row or a rejected page in the cycle of the clear is lost to its counter but still
+            # sets OVERFLOW or REJECTED, which taking the event before the clear gives here
             self.counters = dict.fromkeys(COUNTERS, 0)
         else:
             return True
@@ -451,7 +452,7 @@
             self._dispatch(page, seq)
         else:
             self._count(PAGES_REJECTED)
-            self.irq_status |= IRQ_ERROR
+            self.irq_status |= IRQ_ERROR | IRQ_REJECTED
         if end_of_batch:
             self._close(True)
         while self.pending_flushes:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -376,7 +376,7 @@
     equal(model.chunks[0].rows[0].valid >> 18, 1, "rejected units count in the sequence")
     model.page(page, end_of_batch=True)
     equal(model.chunks[1].rows[0].valid >> 18, 3, "sequence after a discard")
-    equal(model.irq_status, r2c.IRQ_BATCH_END | r2c.IRQ_ERROR, "ERROR on reject")
+    equal(model.irq_status, r2c.IRQ_BATCH_END | r2c.IRQ_ERROR | r2c.IRQ_REJECTED, "ERROR and REJECTED on reject")
 
     model = converter()
     model.page_seq = r2c.SEQ_MASK
@@ -481,29 +481,72 @@
 
     # enable bits
     equal(model.write(r2c.IRQ_ENABLE, r2c.WORD_MASK), False, "IRQ_ENABLE write")
-    equal(model.read(r2c.IRQ_ENABLE), (r2c.IRQ_BITS, False), "IRQ_ENABLE bits 2:0")
+    equal(model.read(r2c.IRQ_ENABLE), (0xF, False), "IRQ_ENABLE bits 3:0")
+
+
+def test_rejected_interrupt():
+    # good pages and a dropped line pointer
+    model = converter()
+    model.page(small_page(2), end_of_batch=True)
+    page = bytearray(small_page(2))
+    struct.pack_into("<I", page, 24, (8192 - 32) | 1 << 15 | 20 << 17)
+    model.page(bytes(page), end_of_batch=True)
+    equal((model.counters[r2c.POINTERS_BAD], model.counters[r2c.PAGES_REJECTED]), (1, 0), "dropped pointer counted")
+    equal(model.irq_status, r2c.IRQ_BATCH_END | r2c.IRQ_ERROR, "a dropped pointer sets ERROR alone")
+
+    # rejected by framing
+    model.write(r2c.IRQ_STATUS, r2c.IRQ_BITS)
+    page = small_page(1)
+    for index in range(10):
+        model.page_beat(page[32 * index:32 * index + 32], last=index == 9)
+    equal(model.counters[r2c.PAGES_REJECTED], 1, "short page counted")
+    equal(model.read(r2c.IRQ_STATUS), (r2c.IRQ_ERROR | r2c.IRQ_REJECTED, False), "REJECTED set by framing")
+
+    # write 1 to clear
+    model.write(r2c.IRQ_STATUS, r2c.IRQ_BATCH_END | r2c.IRQ_ERROR | r2c.IRQ_OVERFLOW | ~r2c.IRQ_BITS)
+    equal(model.irq_status, r2c.IRQ_REJECTED, "REJECTED kept by a write of 0 to its bit")
+    model.write(r2c.IRQ_STATUS, r2c.IRQ_REJECTED)
+    equal(model.irq_status, 0, "REJECTED cleared")
+
+    # rejected by its header, then PERF_CLEAR: the count is lost, the bit stays
+    page = bytearray(small_page(1))
+    struct.pack_into("<H", page, 18, 0x2005)
+    model.page(bytes(page), end_of_batch=True)
+    model.write(r2c.PERF_CLEAR, 0)
+    equal((model.irq_status, model.counters[r2c.PAGES_REJECTED]),
+          (r2c.IRQ_BATCH_END | r2c.IRQ_ERROR | r2c.IRQ_REJECTED, 0), "PERF_CLEAR leaves REJECTED")
+
+
+def status_reads(stim):
+    return [line for line in stim if int(line, 16) >> 256 == gen_cases.OP_READ
+            and int(line, 16) >> 32 & 0xFF == r2c.IRQ_STATUS]
 
 
 def test_case_irq_bits():
     # case files hold IRQ_STATUS bits 1:0, whatever the model has set
-    case = gen_cases.Case("overflow", "")
-    case.configure([INT4, INT4.with_missing()], [0, 1])
-    case.enable()
-    case.page(small_page(2), end_of_batch=True)
-    case.finish()
-    equal(case.model.irq_status, r2c.IRQ_BATCH_END | r2c.IRQ_OVERFLOW, "model IRQ_STATUS")
-    stim = case.stim_lines()
-    reads = [line for line in stim if int(line, 16) >> 256 == gen_cases.OP_READ
-             and int(line, 16) >> 32 & 0xFF == r2c.IRQ_STATUS]
-    equal([int(line, 16) & r2c.WORD_MASK for line in reads], [r2c.IRQ_BATCH_END], "IRQ_STATUS in the case file")
-    got, problems = gen_cases.replay(stim)
-    equal((got == case.expect_lines(), problems), (True, []), "replay of the case file")
-
-    # a case file that gives OVERFLOW is refused
-    index = stim.index(reads[0])
-    stim[index] = f"{int(reads[0], 16) | r2c.IRQ_OVERFLOW:066x}"
-    problems = gen_cases.replay(stim)[1]
-    expect(len(problems) == 1 and "read 0x03" in problems[0], f"replay takes OVERFLOW in a case file: {problems}")
+    rejected = bytearray(small_page(1))
+    struct.pack_into("<H", rejected, 18, 0x2005)
+    trials = [("overflow", small_page(2), r2c.IRQ_OVERFLOW, r2c.IRQ_BATCH_END),
+              ("rejected", bytes(rejected), r2c.IRQ_REJECTED, r2c.IRQ_BATCH_END | r2c.IRQ_ERROR)]
+    for name, page, bit, kept in trials:
+        case = gen_cases.Case(name, "")
+        case.configure([INT4, INT4.with_missing()], [0, 1])
+        case.enable()
+        case.page(page, end_of_batch=True)
+        case.finish()
+        equal(case.model.irq_status, kept | bit, f"{name}: model IRQ_STATUS")
+        stim = case.stim_lines()
+        reads = status_reads(stim)
+        equal([int(line, 16) & r2c.WORD_MASK for line in reads], [kept], f"{name}: IRQ_STATUS in the case file")
+        got, problems = gen_cases.replay(stim)
+        equal((got == case.expect_lines(), problems), (True, []), f"{name}: replay of the case file")
+
+        # a case file that gives the bit is refused
+        index = stim.index(reads[0])
+        stim[index] = f"{int(reads[0], 16) | bit:066x}"
+        problems = gen_cases.replay(stim)[1]
+        expect(len(problems) == 1 and "read 0x03" in problems[0],
+               f"{name}: replay takes IRQ_STATUS bit {bit.bit_length() - 1} in a case file: {problems}")
 
 
 # workload and case files
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -22,8 +22,9 @@
 OP_ENABLE = 0x31
 EXPECT_ERROR = 1 << 40
 
-# case files keep the IRQ_STATUS bits of release 1.0, and the testbench
-# checks OVERFLOW against the validity words of the rows it receives
+# case files keep the IRQ_STATUS bits of release 1.0. The testbench checks
+# OVERFLOW against the validity words of the rows it receives, and REJECTED
+# against the framing and headers of the pages it sends.
 CASE_IRQ_BITS = r2c.IRQ_BATCH_END | r2c.IRQ_ERROR
 
 WORKLOAD_SCHEMA = [INT4, INT8, TEXT, INT2, INT8, TEXT, INT4, FLOAT8, TEXT, INT4, TEXT, INT8]
