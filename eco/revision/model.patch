diff --git a/model/agnel.py b/model/agnel.py
index 943e16e..8df3358 100644
--- a/model/agnel.py
+++ b/model/agnel.py
@@ -9,6 +9,7 @@ SYMBOL_BITS = 10
 BLOCK_QUEUE_DEPTH = 16
 LOG_RECORDS = 256
 ID_VALUE = 0x41454431
+REVISION_VALUE = 0x0106
 
 MODE_USER = 4
 
@@ -25,6 +26,7 @@ FEC_SLIPS = 0x014
 LOG_CTRL = 0x018
 LOG_STATUS = 0x01C
 LOG_LOST = 0x020
+REVISION = 0x024
 CODEWORD_HIST = 0x100
 LANE_BASE = 0x200
 LANE_STRIDE = 0x80
@@ -542,7 +544,7 @@ class Chip:
             ID: ID_VALUE, MEM_SEL: self.mem_sel, FEC_CTRL: 0,
             FEC_CODEWORDS: self.codewords.codewords, FEC_UNLOCKED: self.codewords.unlocked,
             FEC_SLIPS: self.codewords.slips, LOG_CTRL: self.log.enable,
-            LOG_STATUS: len(self.log.records), LOG_LOST: self.log.lost,
+            LOG_STATUS: len(self.log.records), LOG_LOST: self.log.lost, REVISION: REVISION_VALUE,
         }
         if address in values:
             return values[address], False
diff --git a/model/cases.py b/model/cases.py
index 75c664e..4e3eeef 100644
--- a/model/cases.py
+++ b/model/cases.py
@@ -136,9 +136,9 @@ class Case:
         self.emit(OP_READ, flags | (CHECK_RANGE << 3), reg, address, low, high)
         return None
 
-    def read_raw(self, address, check=CHECK_NONE, b=0, c=0, d=0, error=ERR_NONE, store=None, add=None, chained=False):
+    def read_raw(self, address, check=CHECK_NONE, b=0, c=0, d=0, error=ERR_NONE, store=None, add=None, chained=False,
+                 reg=0):
         flags = error | (check << 3) | (FLAG_CHAINED if chained else 0)
-        reg = 0
         if store is not None:
             flags |= FLAG_STORE
             reg = store
@@ -843,6 +843,7 @@ def run_reset_core(case, rng):
     check_all(case)
     polarity_after_core_reset(case, sources, stream)
     one_cycle_receive_resets(case)
+    revision_after_core_reset(case)
 
 
 def polarity_after_core_reset(case, sources, stream):
@@ -867,6 +868,30 @@ def polarity_after_core_reset(case, sources, stream):
     check_all(case, lanes=[0])
 
 
+def revision_after_core_reset(case):
+    # A REVISION read is outstanding when rst_core_n asserts and another is issued during the reset. From the
+    # first pclk cycle after the release REVISION is read in chained transfers, which fail until the APB side
+    # sees the core running, so the first that completes without pslverr is the first access possible.
+    case.label("revision after core reset")
+    case.read(REVISION)
+    case.read_raw(REVISION, check=CHECK_MASK, b=REVISION_VALUE, c=MASK32, error=ERR_ANY)
+    case.script[-1][1] |= FLAG_BACKGROUND
+    case.delay(3)
+    case.emit(OP_RESET, a=RESET_CORE, b=0)
+    case.emit(OP_JOIN)
+    case.read_raw(REVISION, error=ERR_SET)
+    case.delay(20)
+    case.emit(OP_RESET, a=RESET_CORE, b=1)
+    for read in range(6):
+        case.read_raw(REVISION, check=CHECK_MASK, b=REVISION_VALUE, c=MASK32, error=ERR_STORE, reg=50 + read,
+                      chained=read > 0)
+    case.check(55, NO_REGISTER, 0, 0)
+    case.model.reset_core([None] * 4)
+    case.read(REVISION)
+    case.read(LOG_LOST)
+    case.read(0x028)
+
+
 def drops_across_resets(case):
     sampler = case.sampler
     case.sampler = random.Random(case.name + " drops across resets")
@@ -1130,6 +1155,26 @@ def run_reset_apb(case, rng):
     case.cut_write(case.lane(1, LANE_CTRL), 0x00030501, before=0)
     case.read(case.lane(1, LANE_CTRL))
     case.read(case.lane(1, LANE_STATUS), mask=0xB)
+    revision_after_apb_reset(case)
+
+
+def revision_after_apb_reset(case):
+    # presetn cuts a REVISION read, then while idle, and each time REVISION is read from the first pclk cycle
+    # after the release
+    case.label("revision after apb reset")
+    case.read(REVISION, background=True)
+    case.delay(3)
+    case.emit(OP_RESET, a=RESET_APB, b=0)
+    case.emit(OP_JOIN)
+    case.delay(2)
+    case.emit(OP_RESET, a=RESET_APB, b=1)
+    case.read(REVISION)
+    case.read(LOG_LOST)
+    case.emit(OP_RESET, a=RESET_APB, b=0)
+    case.delay(2)
+    case.emit(OP_RESET, a=RESET_APB, b=1)
+    case.read(REVISION)
+    case.read(0x028)
 
 
 def restarts_closest(case):
@@ -1472,6 +1517,10 @@ def run_hist_merge(case, rng):
     case.play(entries)
     for address in (LOG_CTRL, LOG_STATUS, LOG_LOST):
         case.read(address)
+    # LOG_LOST is nonzero and held here
+    revision_neighbours(case)
+    case.write(REVISION, 0)
+    revision_neighbours(case)
     case.write(LOG_CTRL, 3)
     for address in (LOG_CTRL, LOG_STATUS, LOG_LOST):
         case.read(address)
@@ -1592,9 +1641,10 @@ def log_reads_ahead(case, sources):
     # Lanes 0 and 1 err on every word, so the log takes a record on every clk_core cycle until it is full, and
     # chained reads of records ahead of the write address sweep 22 offsets, one fill each. Some read then meets
     # its record's write, which the log must hold, and the SRAM wrapper's assertion fails the run if it does not.
-    # The value of a record not yet written is unspecified.
-    case.label("log reads ahead of its writes")
-    for offset in range(22):
+    # A record not yet written holds what the previous fill left there, and a first fill without reads leaves a
+    # record of lane 0 or 1 at every address. Every read must therefore return a record of lane 0 (error bit 3)
+    # or lane 1 (error bit 7) with pos 0 or 1, which the wrapper's undefined word on a collision is not.
+    def fill():
         case.write(LOG_CTRL, 3)
         entries = []
         for number in range(4):
@@ -1603,10 +1653,18 @@ def log_reads_ahead(case, sources):
                 words = [word ^ (1 << (3 + 4 * number)) for word in words]
             entries.append(full(words))
         case.play(entries, wait=False, stagger=0)
+
+    case.label("log reads ahead of its writes")
+    fill()
+    case.wait()
+    masks = (MASK32 ^ (1 << 3) ^ (1 << 7), 0xBF800000)
+    for offset in range(22):
+        fill()
         for read in range(12):
             record = offset + 22 * read
             if record < LOG_RECORDS:
-                case.read_raw(LOG_BASE + 8 * record + 4 * (read % 2), chained=read > 0)
+                case.read_raw(LOG_BASE + 8 * record + 4 * (read % 2), check=CHECK_MASK, b=0, c=masks[read % 2],
+                              chained=read > 0)
         case.wait()
     case.write(LOG_CTRL, 2)
     case.read(LOG_STATUS)
@@ -1878,10 +1936,12 @@ def heavy_words(case, sources, rng):
 
 def run_registers(case, rng):
     case.label("reset values")
-    for address in (ID, MEM_SEL, FEC_CTRL, FEC_CODEWORDS, FEC_UNLOCKED, FEC_SLIPS, LOG_CTRL, LOG_STATUS, LOG_LOST):
+    for address in (ID, MEM_SEL, FEC_CTRL, FEC_CODEWORDS, FEC_UNLOCKED, FEC_SLIPS, LOG_CTRL, LOG_STATUS, LOG_LOST,
+                    REVISION):
         case.read(address)
     for offset in (1, 2, 3):
         case.read_raw(ID + offset, check=CHECK_MASK, b=ID_VALUE, c=MASK32)
+        case.read(REVISION + offset)
     for number in range(4):
         case.read(case.lane(number, LANE_CMD))
         case.read(case.lane(number, LANE_INFO))
@@ -1889,10 +1949,10 @@ def run_registers(case, rng):
     for index in range(0, 32, 5):
         case.read(CODEWORD_HIST + 4 * index)
     case.label("addresses that fail")
-    for address in (0x024, 0x040, 0x0FC, 0x180, 0x1FC, case.lane(0, 0x3C), case.lane(1, 0x40), case.lane(3, 0x7C)):
+    for address in (0x028, 0x040, 0x0FC, 0x180, 0x1FC, case.lane(0, 0x3C), case.lane(1, 0x40), case.lane(3, 0x7C)):
         case.read(address)
         case.write(address, 0)
-    for address in (ID, FEC_CODEWORDS, FEC_UNLOCKED, FEC_SLIPS, LOG_STATUS, LOG_LOST, CODEWORD_HIST,
+    for address in (ID, FEC_CODEWORDS, FEC_UNLOCKED, FEC_SLIPS, LOG_STATUS, LOG_LOST, REVISION, CODEWORD_HIST,
                      CODEWORD_HIST + 0x7C, LOG_BASE, LOG_BASE + 0x7FC):
         case.write(address, 0xFFFFFFFF)
     for number in range(4):
@@ -1920,6 +1980,7 @@ def run_registers(case, rng):
         case.configure(number, enable=0)
     case.write(case.lane(2, LANE_CMD), 0xFFFFFFFC)
     case.read(case.lane(2, LANE_STATUS), mask=0xF)
+    revision_writes(case)
     case.label("polarity bit")
     # each lane's bit alone, with the other lanes holding the opposite value, then every other field without it
     for number in range(4):
@@ -2024,6 +2085,39 @@ def run_registers(case, rng):
     check_all(case)
 
 
+def revision_neighbours(case):
+    case.read(LOG_LOST)
+    case.read(REVISION)
+    case.read(0x028)
+    case.write(0x028, MASK32)
+    case.read(LOG_LOST)
+
+
+def revision_writes(case):
+    # writes to REVISION with the writable registers away from their reset values, each followed by a read of
+    # REVISION, then every global register and the lanes' own registers again
+    case.label("revision register")
+    case.write(MEM_SEL, 0x12)
+    case.write(LOG_CTRL, 1)
+    for number in range(4):
+        case.write(case.lane(number, LANE_CTRL), control(enable=0, mode=number + 1, last=0x11 * number,
+                                                         anchor=0x5A ^ number, invert=number % 2))
+    revision_neighbours(case)
+    for data in (0, MASK32, REVISION_VALUE, REVISION_VALUE - 1, 0x0106_0000):
+        case.write(REVISION, data)
+        case.read(REVISION)
+    case.write(REVISION + 2, 0x00FF)
+    revision_neighbours(case)
+    for address in (ID, MEM_SEL, FEC_CTRL, FEC_CODEWORDS, FEC_UNLOCKED, FEC_SLIPS, LOG_CTRL, LOG_STATUS, LOG_LOST,
+                    REVISION):
+        case.read(address)
+    for number in range(4):
+        case.read(case.lane(number, LANE_CTRL))
+        case.read(case.lane(number, LANE_STATUS), mask=0x7)
+    case.write(LOG_CTRL, 0)
+    case.write(MEM_SEL, 0)
+
+
 RUNS = {
     "workload": run_workload,
     "upat_last": run_upat_last,
