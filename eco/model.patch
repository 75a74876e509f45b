--- a/model/r2c_model.py
+++ b/model/r2c_model.py
@@ -60,6 +60,8 @@
 
 IRQ_BATCH_END = 0x1
 IRQ_ERROR = 0x2
+IRQ_OVERFLOW = 0x4
+IRQ_BITS = IRQ_BATCH_END | IRQ_ERROR | IRQ_OVERFLOW
 STATUS_IDLE = 0x1
 
 ALIGN_CODES = {1: 0, 2: 1, 4: 2, 8: 3}
@@ -364,7 +366,7 @@
         elif addr == IRQ_STATUS:
             self.irq_status &= ~value
         elif addr == IRQ_ENABLE:
-            self.irq_enable = value & 3
+            self.irq_enable = value & IRQ_BITS
         elif addr == NATTS:
             self.natts = value & 0x7F
         elif addr == PROJ_COUNT:
@@ -374,6 +376,8 @@
         elif SCHEMA <= addr < SCHEMA + ATTRS:
             self.schema[addr - SCHEMA] = value & 0x3F
         elif addr == PERF_CLEAR:
+            # a row in the cycle of the clear is lost to ROWS_OVERFLOW but still sets OVERFLOW,
+            # which taking the row before the clear gives here
             self.counters = dict.fromkeys(COUNTERS, 0)
         else:
             return True
@@ -476,6 +480,7 @@
                 self.irq_status |= IRQ_ERROR
             if row.overflow:
                 self._count(ROWS_OVERFLOW)
+                self.irq_status |= IRQ_OVERFLOW
             self.rows.append(row)
             if len(self.rows) == CHUNK_ROWS:
                 self._close(False)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -433,6 +433,79 @@
     equal(model.irq_status, 1, "IRQ_STATUS write 1 to clear")
 
 
+def overflow_converter():
+    model = Converter()
+    model.write(r2c.NATTS, 2)
+    model.write(r2c.SCHEMA, INT4.descriptor())
+    model.write(r2c.SCHEMA + 1, INT4.with_missing().descriptor())
+    model.write(r2c.PROJ_COUNT, 2)
+    model.write(r2c.PROJ_ATTR + 1, 1)
+    equal(model.write(r2c.CTRL, 1), False, "enable")
+    return model
+
+
+def test_overflow_interrupt():
+    # clean rows
+    model = overflow_converter()
+    page = raw_page()
+    page[8192 - 32:8192] = raw_tuple(32, 2, {24: little(5, 4), 28: little(6, 4)})
+    struct.pack_into("<HH", page, 12, 28, 8192 - 32)
+    struct.pack_into("<I", page, 24, (8192 - 32) | 1 << 15 | 32 << 17)
+    model.page(bytes(page), end_of_batch=True)
+    equal((model.irq_status, model.counters[r2c.ROWS_OVERFLOW]), (r2c.IRQ_BATCH_END, 0), "clean rows")
+
+    # overflow rows, from a missing attribute with MISSING set
+    model.page(small_page(3), end_of_batch=True)
+    equal(model.counters[r2c.ROWS_OVERFLOW], 3, "overflow rows counted")
+    equal(model.read(r2c.IRQ_STATUS), (r2c.IRQ_BATCH_END | r2c.IRQ_OVERFLOW, False), "OVERFLOW set")
+
+    # write 1 to clear
+    model.write(r2c.IRQ_STATUS, r2c.IRQ_BATCH_END | r2c.IRQ_ERROR | ~r2c.IRQ_BITS)
+    equal(model.irq_status, r2c.IRQ_OVERFLOW, "OVERFLOW kept by a write of 0 to its bit")
+    model.write(r2c.IRQ_STATUS, r2c.IRQ_OVERFLOW)
+    equal(model.irq_status, 0, "OVERFLOW cleared")
+
+    # PERF_CLEAR after the row: the count is lost, the bit stays
+    model.page(small_page(1), end_of_batch=True)
+    model.write(r2c.PERF_CLEAR, 0)
+    equal((model.irq_status, model.counters[r2c.ROWS_OVERFLOW]), (r2c.IRQ_BATCH_END | r2c.IRQ_OVERFLOW, 0),
+          "PERF_CLEAR leaves OVERFLOW")
+
+    # a malformed row alone sets it, with ERROR
+    model = converter()
+    page = bytearray(small_page(2))
+    page[8192 - 32 + 22] = 28
+    model.page(bytes(page), end_of_batch=True)
+    equal((model.counters[r2c.TUPLES_BAD], model.counters[r2c.ROWS_OVERFLOW]), (1, 1), "malformed row counted")
+    equal(model.irq_status, r2c.IRQ_BATCH_END | r2c.IRQ_ERROR | r2c.IRQ_OVERFLOW, "malformed row")
+
+    # enable bits
+    equal(model.write(r2c.IRQ_ENABLE, r2c.WORD_MASK), False, "IRQ_ENABLE write")
+    equal(model.read(r2c.IRQ_ENABLE), (r2c.IRQ_BITS, False), "IRQ_ENABLE bits 2:0")
+
+
+def test_case_irq_bits():
+    # case files hold IRQ_STATUS bits 1:0, whatever the model has set
+    case = gen_cases.Case("overflow", "")
+    case.configure([INT4, INT4.with_missing()], [0, 1])
+    case.enable()
+    case.page(small_page(2), end_of_batch=True)
+    case.finish()
+    equal(case.model.irq_status, r2c.IRQ_BATCH_END | r2c.IRQ_OVERFLOW, "model IRQ_STATUS")
+    stim = case.stim_lines()
+    reads = [line for line in stim if int(line, 16) >> 256 == gen_cases.OP_READ
+             and int(line, 16) >> 32 & 0xFF == r2c.IRQ_STATUS]
+    equal([int(line, 16) & r2c.WORD_MASK for line in reads], [r2c.IRQ_BATCH_END], "IRQ_STATUS in the case file")
+    got, problems = gen_cases.replay(stim)
+    equal((got == case.expect_lines(), problems), (True, []), "replay of the case file")
+
+    # a case file that gives OVERFLOW is refused
+    index = stim.index(reads[0])
+    stim[index] = f"{int(reads[0], 16) | r2c.IRQ_OVERFLOW:066x}"
+    problems = gen_cases.replay(stim)[1]
+    expect(len(problems) == 1 and "read 0x03" in problems[0], f"replay takes OVERFLOW in a case file: {problems}")
+
+
 # workload and case files
 
 def test_workload_values():
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -22,6 +22,10 @@
 OP_ENABLE = 0x31
 EXPECT_ERROR = 1 << 40
 
+# case files keep the IRQ_STATUS bits of release 1.0, and the testbench
+# checks OVERFLOW against the validity words of the rows it receives
+CASE_IRQ_BITS = r2c.IRQ_BATCH_END | r2c.IRQ_ERROR
+
 WORKLOAD_SCHEMA = [INT4, INT8, TEXT, INT2, INT8, TEXT, INT4, FLOAT8, TEXT, INT4, TEXT, INT8]
 WORKLOAD_PROJECTION = [0, 1, 2, 4, 6, 8, 9, 11]
 WORKLOAD_FLOATS = {7}
@@ -49,7 +53,7 @@
         result = self.model.read(addr)
         if result is None or result[1]:
             raise r2c.ModelError(f"{self.name}: read 0x{addr:02x} has no fixed value")
-        self.words.append((OP_READ, addr << 32 | result[0]))
+        self.words.append((OP_READ, addr << 32 | case_value(addr, result[0])))
 
     def configure(self, schema, projection, irq_enable=None):
         self.write(r2c.NATTS, len(schema))
@@ -112,6 +116,10 @@
         return f"{self.units} pages, {self.model.counters[r2c.PAGES]} accepted, {text}"
 
 
+def case_value(addr, value):
+    return value & CASE_IRQ_BITS if addr == r2c.IRQ_STATUS else value
+
+
 def expect_lines(beats):
     lines = [f"{len(beats):065x}"]
     lines += [f"{int(last):01x}{int.from_bytes(data, 'little'):064x}" for last, data in beats]
@@ -136,6 +144,8 @@
         elif op == OP_READ:
             addr = payload >> 32 & 0xFF
             result = model.read(addr)
+            if result is not None:
+                result = case_value(addr, result[0]), result[1]
             if result is None or result != (payload & r2c.WORD_MASK, False):
                 problems.append(f"word {number}: read 0x{addr:02x} gives {result}")
         elif op == OP_DISABLE:
