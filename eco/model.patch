diff -ru a/model/kholm_model.py b/model/kholm_model.py
--- a/model/kholm_model.py
+++ b/model/kholm_model.py
@@ -8,9 +8,11 @@
 STATUS = 0x04
 IRQ_STATUS = 0x05
 IRQ_ENABLE = 0x06
+FILL_MAX_CORE = 0x07
 QPSK_LEVEL = 0x08
 QAM_INNER = 0x09
 QAM_OUTER = 0x0A
+FILL_MAX_ENH = 0x0B
 TBL_ADDR = 0x0C
 TBL_I = 0x0D
 TBL_Q = 0x0E
@@ -40,6 +42,11 @@
 POINTS_PER_CHANNEL = 64
 OUT_MIN = -8192
 OUT_MAX = 8191
+FIFO_WORDS = 256
+SOFT_RESET_CYCLES = 16
+
+# the write side's fill runs ahead of the core side's mark by at most this many words
+FILL_LAG = 6
 
 
 def channel_register(channel, offset):
@@ -210,6 +217,10 @@
             raise ValueError("; ".join(problems))
 
 
+def write_fill_limit(mark):
+    return min(FIFO_WORDS, mark + FILL_LAG)
+
+
 def gcd(a, b):
     while b:
         a, b = b, a % b
@@ -222,6 +233,8 @@
         self.values = {}
         self.table = [None] * TABLE_SIZE
         self.irq_status = 0
+        self.fills = {FILL_MAX_CORE: 0, FILL_MAX_ENH: 0}
+        self.input_reset_left = 0
 
     def read(self, address):
         if address == ID:
@@ -246,13 +259,27 @@
             stride=self.channel(channel, CH_STRIDE),
         )
 
+    def cycle(self, core_fill, enh_fill):
+        self.fills = {FILL_MAX_CORE: core_fill, FILL_MAX_ENH: enh_fill}
+        if self.input_reset_left:
+            self.input_reset_left -= 1
+            return
+        for address, fill in self.fills.items():
+            self.values[address] = max(self.values.get(address, 0), fill)
+
     def write(self, address, data):
         data &= 0xFFFF
         if address == IRQ_STATUS:
             self.irq_status &= ~data
             return
         if address == CTRL:
-            # soft resets have no effect on an idle model
+            # in the idle model the input-path reset only holds the fill marks
+            if data & 1:
+                self.input_reset_left = SOFT_RESET_CYCLES
+            return
+        if address in self.fills:
+            if not self.input_reset_left:
+                self.values[address] = self.fills[address]
             return
         if address == CH_EN:
             self.values[address] = data & ((1 << self.n_ch) - 1)
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -132,6 +132,49 @@
     assert registers.irq_status == 0
 
 
+def fill_marks(registers):
+    return registers.read(km.FILL_MAX_CORE), registers.read(km.FILL_MAX_ENH)
+
+
+def test_fill_marks():
+    registers = km.RegisterFile()
+    assert fill_marks(registers) == (0, 0)
+    for core_fill, enh_fill in ((3, 0), (40, 2), (12, 9), (256, 1)):
+        registers.cycle(core_fill, enh_fill)
+    assert fill_marks(registers) == (256, 9)
+
+    # a write of any data loads the fill of the latest cycle
+    registers.cycle(5, 1)
+    registers.write(km.FILL_MAX_CORE, 0xFFFF)
+    assert fill_marks(registers) == (5, 9)
+    registers.write(km.FILL_MAX_ENH, 0)
+    assert fill_marks(registers) == (5, 1)
+
+    # the input-path reset clears the read pointer a cycle before the synchronized write pointer follows
+    registers.write(km.CTRL, 1)
+    registers.cycle(464, 464)
+    registers.write(km.FILL_MAX_ENH, 0)
+    for _ in range(km.SOFT_RESET_CYCLES - 1):
+        registers.cycle(0, 0)
+    assert fill_marks(registers) == (5, 1)
+    registers.cycle(7, 0)
+    assert fill_marks(registers) == (7, 1)
+
+    # the datapath reset leaves the FIFOs and the marks alone
+    registers.write(km.CTRL, 2)
+    registers.cycle(8, 2)
+    assert fill_marks(registers) == (8, 2)
+    assert km.RegisterFile().read(km.FILL_MAX_ENH) == 0
+
+
+def test_fill_lag():
+    assert km.write_fill_limit(0) == 6
+    assert km.write_fill_limit(97) == 103
+    assert km.write_fill_limit(249) == 255
+    assert km.write_fill_limit(250) == 256
+    assert km.write_fill_limit(256) == 256
+
+
 def small_setup(model, channel, rows, columns, pi, stride, seed, enable=True):
     model.write(km.QPSK_LEVEL, 5793)
     model.write(km.channel_register(channel, km.CH_GAIN), 36840)
