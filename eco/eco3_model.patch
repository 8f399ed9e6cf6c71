diff -ruN a/model/fsb_model.py b/model/fsb_model.py
--- a/model/fsb_model.py
+++ b/model/fsb_model.py
@@ -7,7 +7,8 @@
 marker passed while an earlier one waited is given with the marker, and a
 register write applies from the first marker that follows it in the order.
 STATUS and HOLD_CYCLES depend on timing, so a read takes their values from
-the caller (the testbench counts the held cycles at its own ports).
+the caller (the testbench counts the held cycles and records the writer's
+stalls at its own ports).
 """
 
 import argparse
@@ -52,7 +53,7 @@
     ADDR_SEED_ROW2: (0xFFFFFFFF, 0xFFFFFFFF),
     ADDR_SEED_FP_LOW: (0xFFFFFFFF, 0xFFFFFFFF),
     ADDR_SEED_FP_HIGH: (0x000000FF, 0x000000FF),
-    ADDR_THRESHOLD_LOW: (0x00000000, 0xFFFFFFFF),
+    ADDR_THRESHOLD_LOW: (0x00001000, 0xFFFFFFFF),
     ADDR_THRESHOLD_HIGH: (0x00000000, 0x000000FF),
 }
 RO_REGISTERS = (ADDR_ID, ADDR_STATUS, ADDR_BLOCKS_CLOSED, ADDR_HOLD_CYCLES)
@@ -61,17 +62,19 @@
 STATUS_INIT_DONE = 1 << 0
 STATUS_STREAM_BUSY = 1 << 1
 STATUS_HOLD_CYCLES = 1 << 2
+STATUS_WRITER_STALLED = 1 << 3
+STATUS_STALL_FLAG = 1 << 4
 
 
-def status_word(init_done, stream_busy=False):
+def status_word(init_done, stream_busy=False, stalled=False):
     """STATUS once a transfer has copied the core's state.
 
-    Bit 2 comes with the same transfer as bit 0 on release 1.2, so every
-    copied value has it. Before the first transfer after an APB reset the
-    register reads 0.
+    Bits 2 and 4 come with the same transfer as bit 0 on release 1.3, so
+    every copied value has them. Before the first transfer after an APB
+    reset the register reads 0.
     """
-    return (STATUS_HOLD_CYCLES | (STATUS_INIT_DONE if init_done else 0)
-            | (STATUS_STREAM_BUSY if stream_busy else 0))
+    return (STATUS_HOLD_CYCLES | STATUS_STALL_FLAG | (STATUS_INIT_DONE if init_done else 0)
+            | (STATUS_STREAM_BUSY if stream_busy else 0) | (STATUS_WRITER_STALLED if stalled else 0))
 
 
 # Hashing
@@ -115,11 +118,13 @@
 FP_CRC = FastCrc(FP_WIDTH, FP_POLY)
 
 
+# The core's own copy of the registers' reset values, which it uses until
+# the APB side first sends the registers after a core reset
 @dataclass(frozen=True)
 class Config:
     row_seeds: tuple = (0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF)
     fp_seed: int = 0xFFFFFFFFFF
-    threshold: int = 0
+    threshold: int = 0x1000
 
 
 def bucket_of(key, row, config):
@@ -315,6 +320,8 @@
         self.closed_ids = []
         self.core_reset()
 
+    # The core loads the registers during its initialization pass, so a
+    # write made while rst_n is low goes before the core reset in the order.
     def core_reset(self):
         self.config = self.registers.config()
         self.block = Block(self.config)
diff -ruN a/model/test_fsb_model.py b/model/test_fsb_model.py
--- a/model/test_fsb_model.py
+++ b/model/test_fsb_model.py
@@ -281,6 +281,8 @@
 class BlockTest(unittest.TestCase):
     def test_stream_layout(self):
         model = m.FsbModel()
+        model.write(m.ADDR_THRESHOLD_LOW, 0)
+        model.reset(core=True, apb=False)
         key = 0x000102030405060708090A0B0C0D0E0F
         model.beat(1, key, 1500, close=True, block_id=0xCAFE0001)
         beats = model.stream
@@ -328,7 +330,7 @@
         first, second = model.stream[0][0], model.stream[m.STREAM_BEATS][0]
         self.assertEqual((first >> 32) & 0xFFFFFFFF, 0xFFFFFFFF)
         self.assertEqual((second >> 32) & 0xFFFFFFFF, 0x12345678)
-        self.assertEqual((second >> 168) & 0xFFFFFFFFFF, 0xAB << 32)
+        self.assertEqual((second >> 168) & 0xFFFFFFFFFF, 0xAB << 32 | 0x1000)
 
     def test_held_marker_keeps_configuration(self):
         model = m.FsbModel()
@@ -366,7 +368,7 @@
         registers = m.Registers()
         self.assertEqual(registers.read(m.ADDR_ID), (0x46534201, False))
         self.assertEqual(registers.read(m.ADDR_SEED_FP_HIGH), (0xFF, False))
-        self.assertEqual(registers.read(m.ADDR_THRESHOLD_LOW), (0, False))
+        self.assertEqual(registers.read(m.ADDR_THRESHOLD_LOW), (0x1000, False))
         self.assertFalse(registers.write(m.ADDR_SEED_FP_HIGH, 0xFFFFFF12))
         self.assertEqual(registers.read(m.ADDR_SEED_FP_HIGH), (0x12, False))
 
@@ -398,13 +400,91 @@
 
     def test_status_bit_2(self):
         self.assertEqual(m.STATUS_HOLD_CYCLES, 4)
-        self.assertEqual(m.status_word(True), 0b101)
-        self.assertEqual(m.status_word(True, stream_busy=True), 0b111)
-        self.assertEqual(m.status_word(False), 0b100)
+        self.assertEqual(m.status_word(True) & 0b111, 0b101)
+        self.assertEqual(m.status_word(True, stream_busy=True) & 0b111, 0b111)
+        self.assertEqual(m.status_word(False) & 0b111, 0b100)
         registers = m.Registers()
-        self.assertEqual(registers.read(m.ADDR_STATUS, m.status_word(True)), (5, False))
+        self.assertEqual(registers.read(m.ADDR_STATUS, m.status_word(True)), (0x15, False))
         self.assertTrue(registers.write(m.ADDR_STATUS, 0))
 
+    def test_status_bits_3_and_4(self):
+        self.assertEqual(m.STATUS_WRITER_STALLED, 8)
+        self.assertEqual(m.STATUS_STALL_FLAG, 16)
+        self.assertEqual(m.status_word(True), 0x15)
+        self.assertEqual(m.status_word(True, stalled=True), 0x1D)
+        self.assertEqual(m.status_word(True, stream_busy=True, stalled=True), 0x1F)
+        self.assertEqual(m.status_word(False), 0x14)
+        self.assertEqual(m.status_word(False, stalled=True), 0x1C)
+
+
+class ThresholdResetTest(unittest.TestCase):
+    def disjoint(self, count, config):
+        keys = []
+        used = [set() for _ in range(m.ROWS)]
+        generator = random.Random(7)
+        while len(keys) < count:
+            key = generator.getrandbits(128)
+            found = [m.bucket_of(key, row, config) for row in range(m.ROWS)]
+            if any(bucket in used[row] for row, bucket in enumerate(found)):
+                continue
+            for row, bucket in enumerate(found):
+                used[row].add(bucket)
+            keys.append(key)
+        return keys
+
+    def fingerprints(self, model):
+        return [entry.fingerprint for entry in model.block.entries if entry.valid]
+
+    def test_register_and_core_copy(self):
+        registers = m.Registers()
+        self.assertEqual(registers.read(m.ADDR_THRESHOLD_LOW), (0x00001000, False))
+        self.assertEqual(registers.read(m.ADDR_THRESHOLD_HIGH), (0, False))
+        self.assertEqual(registers.config(), m.Config())
+        self.assertEqual(m.Config().threshold, 4096)
+
+    def test_admission_around_4096(self):
+        model = m.FsbModel()
+        below, at, growing = self.disjoint(3, model.config)
+        model.beat(3, below, 4095, at, 4096)
+        self.assertEqual(self.fingerprints(model), [m.fingerprint_of(at, model.config)])
+        model.beat(1, growing, 4000)
+        model.beat(1, below, 0)
+        self.assertEqual(len(self.fingerprints(model)), 1)
+        model.beat(1, growing, 96, close=True, block_id=1)
+        header = model.stream[0][0]
+        self.assertEqual((header >> 168) & 0xFFFFFFFFFF, 4096)
+        valid = [beat >> 104 & 1 for data, _ in model.stream[385:] for beat in (data, data >> 128)]
+        self.assertEqual(valid, [1, 1, 0, 0, 0, 0, 0, 0])
+
+    def test_write_in_core_reset_reaches_block_0(self):
+        model = m.FsbModel()
+        model.write(m.ADDR_THRESHOLD_LOW, 0)
+        model.reset(core=True, apb=False)
+        key = self.disjoint(1, model.config)[0]
+        model.beat(1, key, 100, close=True, block_id=1)
+        header = model.stream[0][0]
+        self.assertEqual((header >> 168) & 0xFFFFFFFFFF, 0)
+        self.assertEqual(model.stream[385][0] >> 104 & 1, 1)
+
+    def test_write_after_core_reset_waits_for_a_marker(self):
+        model = m.FsbModel()
+        model.write(m.ADDR_THRESHOLD_LOW, 0)
+        model.beat(0, close=True, block_id=1)
+        model.beat(0, close=True, block_id=2)
+        thresholds = [(model.stream[i * m.STREAM_BEATS][0] >> 168) & 0xFFFFFFFFFF for i in range(2)]
+        self.assertEqual(thresholds, [4096, 0])
+
+    def test_apb_reset_restores_4096(self):
+        model = m.FsbModel()
+        model.write(m.ADDR_THRESHOLD_LOW, 0)
+        model.reset(core=True, apb=False)
+        model.reset(core=False, apb=True)
+        self.assertEqual(model.read(m.ADDR_THRESHOLD_LOW), (0x1000, False))
+        model.beat(0, close=True, block_id=1)
+        model.beat(0, close=True, block_id=2)
+        thresholds = [(model.stream[i * m.STREAM_BEATS][0] >> 168) & 0xFFFFFFFFFF for i in range(2)]
+        self.assertEqual(thresholds, [0, 4096])
+
 
 class CommandLineTest(unittest.TestCase):
     def test_stimulus_file(self):
