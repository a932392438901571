--- a/model/hma_model.py
+++ b/model/hma_model.py
@@ -23,6 +23,10 @@
 RING_COUNT = 0x10
 SAMPLE_COUNT = 0x14
 ID = 0x18
+MBIST_CMD = 0x1C
+MBIST_STATUS = 0x20
+MBIST_FAIL = 0x24
+MBIST_FIRST = 0x28
 CHANNEL_BASE = 0x40
 CHANNEL_STRIDE = 0x30
 COEF_INIT_OFFSET = 0x00
@@ -33,11 +37,15 @@
 PSCALE_RESET = 0x447A0000
 LAMBDA_RESET = 0x3F800000
 
+# Memory test start, "MBST"
+MBIST_KEY = 0x4D425354
+
 # ID: block code, then the major and minor release numbers. Release 1.2 changed the minor
 # number from 1 to 2 in metal alone, on release 1.1's layout; release 2.0 is the 115 MHz
-# speed grade, and release 2.1 is release 2.0 with less power.
+# speed grade, release 2.1 is release 2.0 with less power, and release 2.2 adds the memory
+# test.
 BLOCK_CODE = 0x484D
-RELEASE = (2, 1)
+RELEASE = (2, 2)
 ID_VALUE = BLOCK_CODE << 16 | RELEASE[0] << 8 | RELEASE[1]
 
 # FP constants
@@ -331,10 +339,44 @@
         self.coverage = [[0] * BANK_WORDS for _ in range(BANKS)]
         for partition in self.partitions:
             partition.reset()
+        self.test_running = False
+        self.test_done = False
+        self.test_fail = 0
+        self.test_first = 0
+
+    # Memory test
+
+    def start_test(self):
+        self.test_running = True
+        self.test_done = False
+        self.test_fail = 0
+        self.test_first = 0
+
+    def finish_test(self):
+        """End the running memory test of fault-free SRAMs."""
+        if not self.test_running:
+            raise RuntimeError("no memory test is running")
+
+        # The solid passes run last and leave every word of every SRAM zero.
+        for bank in self.coverage:
+            bank[:] = [0] * BANK_WORDS
+        for partition in self.partitions:
+            for bank in partition.banks:
+                bank[:] = [0] * BANK_WORDS
+        self.test_running = False
+        self.test_done = True
+
+    def mbist_status(self):
+        return int(self.test_running) | int(self.test_done) << 1 | int(self.test_fail != 0) << 2
+
+    def smp_ready(self):
+        return not self.test_running
 
     # Samples
 
     def sample(self, smp_data):
+        if not self.smp_ready():
+            raise RuntimeError("smp_ready is low during a memory test")
         radius = smp_data & 0xFFFF
         angle = (smp_data >> 16) & 0xFFFF
         hazes = [(smp_data >> (32 + 16 * c)) & 0xFFFF for c in range(CHANNELS)]
@@ -405,7 +447,7 @@
 
     def status(self):
         # The model is only asked when the block is quiet: no sweep, readout or drain.
-        return 2 if self.wafer_open else 0
+        return (2 if self.wafer_open else 0) | (8 if self.test_running else 0)
 
     def read(self, address):
         """AXI4-Lite read: returns (rdata, rresp)."""
@@ -422,6 +464,12 @@
             return self.sample_count, OKAY
         if address == ID:
             return ID_VALUE, OKAY
+        if address == MBIST_STATUS:
+            return self.mbist_status(), OKAY
+        if address == MBIST_FAIL:
+            return self.test_fail, OKAY
+        if address == MBIST_FIRST:
+            return self.test_first, OKAY
 
         word = self._channel_word(address)
         if word is None:
@@ -448,15 +496,24 @@
             return (old & ~mask & 0xFFFFFFFF) | (data & mask)
 
         if address == CMD:
+            if self.test_running:
+                return SLVERR, None
             if wstrb & 1 and data & 1:
                 return OKAY, self.readout()
             return OKAY, None
 
+        # A readout and the clear sweep are over by the time the model sees a write.
+        if address == MBIST_CMD:
+            if data != MBIST_KEY or wstrb != 0xF or self.wafer_open or self.test_running:
+                return SLVERR, None
+            self.start_test()
+            return OKAY, None
+
         word = self._channel_word(address)
         configuration = address == CTRL or (word is not None and word[1] < COEF_CUR_OFFSET)
         if not configuration:
             return SLVERR, None
-        if self.wafer_open:
+        if self.wafer_open or self.test_running:
             return SLVERR, None
 
         if address == CTRL:
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -254,13 +254,13 @@
 
 def test_release_id():
     model = hm.HazeMapAccumulator()
-    assert model.read(hm.ID) == (0x484D0201, hm.OKAY)
-    assert model.read(hm.ID | 0x3) == (0x484D0201, hm.OKAY)
+    assert model.read(hm.ID) == (0x484D0202, hm.OKAY)
+    assert model.read(hm.ID | 0x3) == (0x484D0202, hm.OKAY)
     for wstrb in range(16):
         assert model.write(hm.ID, 0xB7B2FEFE, wstrb=wstrb) == (hm.SLVERR, None)
-    assert model.read(hm.ID) == (0x484D0201, hm.OKAY)
+    assert model.read(hm.ID) == (0x484D0202, hm.OKAY)
 
-    # the words above it stay unmapped
+    # the words above it read 0 and refuse all ones
     for address in range(hm.ID + 4, hm.CHANNEL_BASE, 4):
         assert model.read(address) == (0, hm.OKAY)
         assert model.write(address, 0xFFFFFFFF)[0] == hm.SLVERR
@@ -269,7 +269,152 @@
     # a wafer open changes nothing
     model = one_sample_model()
     assert model.write(hm.ID, 0, wstrb=0xF)[0] == hm.SLVERR
-    assert model.read(hm.ID) == (0x484D0201, hm.OKAY)
+    assert model.read(hm.ID) == (0x484D0202, hm.OKAY)
+
+
+# Memory test
+
+MBIST_RESULTS = (hm.MBIST_STATUS, hm.MBIST_FAIL, hm.MBIST_FIRST)
+
+
+def start(model, address=hm.MBIST_CMD):
+    return model.write(address, hm.MBIST_KEY, wstrb=0xF)
+
+
+def results(model):
+    return [model.read(address) for address in MBIST_RESULTS]
+
+
+def all_words(model):
+    banks = list(model.coverage)
+    for partition in model.partitions:
+        banks += partition.banks
+    return [word for bank in banks for word in bank]
+
+
+def test_memory_test_start_taken():
+    model = hm.HazeMapAccumulator()
+    assert results(model) == [(0, hm.OKAY)] * 3
+    assert start(model) == (hm.OKAY, None)
+    assert model.read(hm.MBIST_STATUS) == (0x1, hm.OKAY)
+    assert model.read(hm.MBIST_CMD) == (0, hm.OKAY)
+    assert not model.smp_ready()
+
+    # after a readout the wafer is closed, and the low address bits are ignored
+    model = one_sample_model()
+    model.write(hm.CMD, 1)
+    assert start(model, hm.MBIST_CMD | 0x3) == (hm.OKAY, None)
+    assert model.read(hm.MBIST_STATUS) == (0x1, hm.OKAY)
+
+
+def test_memory_test_start_refused_while_locked():
+    # A readout and the clear sweep end inside the model's calls, so an open wafer and a
+    # running test are the states it can refuse a start in.
+    model = one_sample_model()
+    coverage = [list(bank) for bank in model.coverage]
+    assert start(model) == (hm.SLVERR, None)
+    assert results(model) == [(0, hm.OKAY)] * 3
+    assert model.wafer_open and model.smp_ready()
+    assert model.coverage == coverage
+
+    model = hm.HazeMapAccumulator()
+    start(model)
+    assert start(model) == (hm.SLVERR, None)
+    assert model.read(hm.MBIST_STATUS) == (0x1, hm.OKAY)
+    model.finish_test()
+    assert model.read(hm.MBIST_STATUS) == (0x2, hm.OKAY)
+
+
+def test_memory_test_needs_the_key_and_all_strobes():
+    model = hm.HazeMapAccumulator()
+    for data in (0xFFFFFFFF, 0, hm.MBIST_KEY ^ 1, hm.MBIST_KEY ^ 0x80000000, 0x54534D42):
+        assert model.write(hm.MBIST_CMD, data, wstrb=0xF) == (hm.SLVERR, None)
+    for wstrb in range(0xF):
+        assert model.write(hm.MBIST_CMD, hm.MBIST_KEY, wstrb=wstrb) == (hm.SLVERR, None)
+    for address in range(hm.MBIST_STATUS, hm.CHANNEL_BASE, 4):
+        assert start(model, address) == (hm.SLVERR, None)
+        assert model.write(address, 0xFFFFFFFF)[0] == hm.SLVERR
+    assert results(model) == [(0, hm.OKAY)] * 3
+    assert model.smp_ready()
+    assert model.read(hm.STATUS) == (0, hm.OKAY)
+
+
+def test_memory_test_refuses_samples_commands_and_configuration():
+    model = hm.HazeMapAccumulator()
+    model.write(hm.CTRL, 0x3)
+    model.write(hm.CHANNEL_BASE + hm.LAMBDA_OFFSET, 0x3F733333)
+    start(model)
+
+    with pytest.raises(RuntimeError):
+        model.sample(gen_cases.pack_sample(0, 0, [100, 200, 300, 400]))
+    assert not model.wafer_open
+    assert model.read(hm.SAMPLE_COUNT) == (0, hm.OKAY)
+    assert not any(all_words(model))
+
+    for data in (0, 1, 0xFFFFFFFF):
+        assert model.write(hm.CMD, data) == (hm.SLVERR, None)
+    assert model.write(hm.CTRL, 0xF) == (hm.SLVERR, None)
+    for offset in range(0, hm.COEF_CUR_OFFSET, 4):
+        assert model.write(hm.CHANNEL_BASE + offset, 0x12345678) == (hm.SLVERR, None)
+
+    assert model.read(hm.STATUS) == (0x8, hm.OKAY)
+    assert model.read(hm.CTRL) == (0x3, hm.OKAY)
+    assert model.read(hm.CHANNEL_BASE) == (0, hm.OKAY)
+    assert model.read(hm.CHANNEL_BASE + hm.LAMBDA_OFFSET) == (0x3F733333, hm.OKAY)
+    assert model.read(hm.ID) == (hm.ID_VALUE, hm.OKAY)
+    assert model.read(hm.MBIST_STATUS) == (0x1, hm.OKAY)
+
+
+def test_memory_test_fault_free_result_and_zero_maps():
+    model = hm.HazeMapAccumulator()
+    model.write(hm.CTRL, 0x5)
+
+    # words left in every SRAM, those of the disabled channels included
+    rng = random.Random(11)
+    for bank in model.coverage:
+        bank[:] = [rng.getrandbits(32) for _ in range(hm.BANK_WORDS)]
+    for partition in model.partitions:
+        for bank in partition.banks:
+            bank[:] = [rng.getrandbits(32) for _ in range(hm.BANK_WORDS)]
+
+    start(model)
+    model.finish_test()
+    assert results(model) == [(0x2, hm.OKAY), (0, hm.OKAY), (0, hm.OKAY)]
+    assert model.read(hm.STATUS) == (0, hm.OKAY)
+    assert model.smp_ready()
+    assert not any(all_words(model))
+
+    # every map reads zero, and a wafer can open at once
+    model.write(hm.CTRL, 0xF)
+    assert all(tdata == 0 for _, _, tdata in model.readout())
+    model.sample(gen_cases.pack_sample(0, 0, [100, 200, 300, 400]))
+    assert model.pixel(0, 31, 31) == 64
+    assert model.read(hm.MBIST_STATUS) == (0x2, hm.OKAY)
+
+
+def test_memory_test_results_cleared_by_start_and_core_reset():
+    model = hm.HazeMapAccumulator()
+    with pytest.raises(RuntimeError):
+        model.finish_test()
+
+    start(model)
+    model.finish_test()
+    start(model)
+    assert model.read(hm.MBIST_STATUS) == (0x1, hm.OKAY)
+    model.finish_test()
+
+    model.reset()
+    assert results(model) == [(0, hm.OKAY)] * 3
+
+    # a core reset in mid-test stops it
+    model.write(hm.CTRL, 0x1)
+    start(model)
+    model.reset()
+    assert results(model) == [(0, hm.OKAY)] * 3
+    assert model.read(hm.STATUS) == (0, hm.OKAY)
+    assert model.read(hm.CTRL) == (0, hm.OKAY)
+    assert model.smp_ready()
+    assert start(model) == (hm.OKAY, None)
 
 
 # Committed cases
