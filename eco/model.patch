diff -ruN a/model/fsb_model.py b/model/fsb_model.py
--- a/model/fsb_model.py
+++ b/model/fsb_model.py
@@ -6,6 +6,8 @@
 produced when its marker is applied. The model keeps no timing: whether a
 marker passed while an earlier one waited is given with the marker, and a
 register write applies from the first marker that follows it in the order.
+STATUS and HOLD_CYCLES depend on timing, so a read takes their values from
+the caller (the testbench counts the held cycles at its own ports).
 """
 
 import argparse
@@ -33,6 +35,7 @@
 ADDR_ID = 0x000
 ADDR_STATUS = 0x004
 ADDR_BLOCKS_CLOSED = 0x008
+ADDR_HOLD_CYCLES = 0x00C
 ADDR_SEED_ROW0 = 0x010
 ADDR_SEED_ROW1 = 0x014
 ADDR_SEED_ROW2 = 0x018
@@ -52,7 +55,23 @@
     ADDR_THRESHOLD_LOW: (0x00000000, 0xFFFFFFFF),
     ADDR_THRESHOLD_HIGH: (0x00000000, 0x000000FF),
 }
-RO_REGISTERS = (ADDR_ID, ADDR_STATUS, ADDR_BLOCKS_CLOSED)
+RO_REGISTERS = (ADDR_ID, ADDR_STATUS, ADDR_BLOCKS_CLOSED, ADDR_HOLD_CYCLES)
+
+# STATUS bits
+STATUS_INIT_DONE = 1 << 0
+STATUS_STREAM_BUSY = 1 << 1
+STATUS_HOLD_CYCLES = 1 << 2
+
+
+def status_word(init_done, stream_busy=False):
+    """STATUS once a transfer has copied the core's state.
+
+    Bit 2 comes with the same transfer as bit 0 on release 1.2, so every
+    copied value has it. Before the first transfer after an APB reset the
+    register reads 0.
+    """
+    return (STATUS_HOLD_CYCLES | (STATUS_INIT_DONE if init_done else 0)
+            | (STATUS_STREAM_BUSY if stream_busy else 0))
 
 
 # Hashing
@@ -131,8 +150,8 @@
             return False
         return True
 
-    def read(self, address, status=0, blocks_closed=0):
-        """Returns (prdata, pslverr)."""
+    def read(self, address, status=0, blocks_closed=0, hold_cycles=0):
+        """Returns (prdata, pslverr). The status values come from the caller."""
         if address in RW_REGISTERS:
             return self.values[address], False
         if address == ADDR_ID:
@@ -141,6 +160,8 @@
             return status, False
         if address == ADDR_BLOCKS_CLOSED:
             return blocks_closed & 0xFFFFFFFF, False
+        if address == ADDR_HOLD_CYCLES:
+            return hold_cycles & 0xFFFFFFFF, False
         return 0, True
 
     def config(self):
@@ -312,8 +333,8 @@
     def write(self, address, data):
         return self.registers.write(address, data)
 
-    def read(self, address, status=0):
-        return self.registers.read(address, status, self.blocks_closed)
+    def read(self, address, status=0, hold_cycles=0):
+        return self.registers.read(address, status, self.blocks_closed, hold_cycles)
 
     def beat(self, lanes, key0=0, length0=0, key1=0, length1=0, close=False, block_id=0, held=False):
         """Applies one accepted beat. Returns the lanes' estimates."""
diff -ruN a/model/test_fsb_model.py b/model/test_fsb_model.py
--- a/model/test_fsb_model.py
+++ b/model/test_fsb_model.py
@@ -374,10 +374,37 @@
         registers = m.Registers()
         self.assertTrue(registers.write(m.ADDR_ID, 1))
         self.assertTrue(registers.write(0x00C, 1))
-        self.assertEqual(registers.read(0x00C), (0, True))
+        self.assertEqual(registers.read(0x00C), (0, False))
         self.assertEqual(registers.read(0x011), (0, True))
+        self.assertEqual(registers.read(0x02C), (0, True))
         self.assertEqual(registers.read(m.ADDR_ID), (0x46534201, False))
 
+    def test_hold_cycles_mapped_read_only(self):
+        registers = m.Registers()
+        before = dict(registers.values)
+        self.assertEqual(m.ADDR_HOLD_CYCLES, 0x00C)
+        self.assertIn(m.ADDR_HOLD_CYCLES, m.RO_REGISTERS)
+        self.assertEqual(registers.read(m.ADDR_HOLD_CYCLES, hold_cycles=1234), (1234, False))
+        self.assertEqual(registers.read(m.ADDR_HOLD_CYCLES, hold_cycles=(1 << 32) + 5), (5, False))
+        self.assertTrue(registers.write(m.ADDR_HOLD_CYCLES, 0xFFFFFFFF))
+        self.assertEqual(registers.values, before)
+
+    def test_hold_cycles_through_model(self):
+        model = m.FsbModel()
+        self.assertEqual(model.read(m.ADDR_HOLD_CYCLES, hold_cycles=77), (77, False))
+        self.assertTrue(model.write(m.ADDR_HOLD_CYCLES, 1))
+        model.reset(core=True, apb=True)
+        self.assertEqual(model.read(m.ADDR_HOLD_CYCLES), (0, False))
+
+    def test_status_bit_2(self):
+        self.assertEqual(m.STATUS_HOLD_CYCLES, 4)
+        self.assertEqual(m.status_word(True), 0b101)
+        self.assertEqual(m.status_word(True, stream_busy=True), 0b111)
+        self.assertEqual(m.status_word(False), 0b100)
+        registers = m.Registers()
+        self.assertEqual(registers.read(m.ADDR_STATUS, m.status_word(True)), (5, False))
+        self.assertTrue(registers.write(m.ADDR_STATUS, 0))
+
 
 class CommandLineTest(unittest.TestCase):
     def test_stimulus_file(self):
