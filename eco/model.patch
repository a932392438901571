--- a/model/hma_model.py
+++ b/model/hma_model.py
@@ -22,6 +22,7 @@
 OVERFLOW = 0x0C
 RING_COUNT = 0x10
 SAMPLE_COUNT = 0x14
+ID = 0x18
 CHANNEL_BASE = 0x40
 CHANNEL_STRIDE = 0x30
 COEF_INIT_OFFSET = 0x00
@@ -32,6 +33,11 @@
 PSCALE_RESET = 0x447A0000
 LAMBDA_RESET = 0x3F800000
 
+# ID: block code, then the major and minor release numbers
+BLOCK_CODE = 0x484D
+RELEASE = (1, 1)
+ID_VALUE = BLOCK_CODE << 16 | RELEASE[0] << 8 | RELEASE[1]
+
 # FP constants
 FP_2_POW_M16 = 0x37800000
 FP_2_POW_M12 = 0x39800000
@@ -412,6 +418,8 @@
             return self.ring_count, OKAY
         if address == SAMPLE_COUNT:
             return self.sample_count, OKAY
+        if address == ID:
+            return ID_VALUE, OKAY
 
         word = self._channel_word(address)
         if word is None:
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -252,6 +252,26 @@
     assert model.write(hm.CTRL, 0xF)[0] == hm.OKAY
 
 
+def test_release_id():
+    model = hm.HazeMapAccumulator()
+    assert model.read(hm.ID) == (0x484D0101, hm.OKAY)
+    assert model.read(hm.ID | 0x3) == (0x484D0101, hm.OKAY)
+    for wstrb in range(16):
+        assert model.write(hm.ID, 0xB7B2FEFE, wstrb=wstrb) == (hm.SLVERR, None)
+    assert model.read(hm.ID) == (0x484D0101, hm.OKAY)
+
+    # the words above it stay unmapped
+    for address in range(hm.ID + 4, hm.CHANNEL_BASE, 4):
+        assert model.read(address) == (0, hm.OKAY)
+        assert model.write(address, 0xFFFFFFFF)[0] == hm.SLVERR
+        assert model.read(address) == (0, hm.OKAY)
+
+    # a wafer open changes nothing
+    model = one_sample_model()
+    assert model.write(hm.ID, 0, wstrb=0xF)[0] == hm.SLVERR
+    assert model.read(hm.ID) == (0x484D0101, hm.OKAY)
+
+
 # Committed cases
 
 def compare_lines(name, expected, actual):
