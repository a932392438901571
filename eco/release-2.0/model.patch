--- a/model/hma_model.py
+++ b/model/hma_model.py
@@ -34,9 +34,10 @@
 LAMBDA_RESET = 0x3F800000
 
 # ID: block code, then the major and minor release numbers. Release 1.2 changed the minor
-# number from 1 to 2 in metal alone, on release 1.1's layout.
+# number from 1 to 2 in metal alone, on release 1.1's layout; release 2.0 is the 115 MHz
+# speed grade.
 BLOCK_CODE = 0x484D
-RELEASE = (1, 2)
+RELEASE = (2, 0)
 ID_VALUE = BLOCK_CODE << 16 | RELEASE[0] << 8 | RELEASE[1]
 
 # FP constants
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -254,11 +254,11 @@
 
 def test_release_id():
     model = hm.HazeMapAccumulator()
-    assert model.read(hm.ID) == (0x484D0102, hm.OKAY)
-    assert model.read(hm.ID | 0x3) == (0x484D0102, hm.OKAY)
+    assert model.read(hm.ID) == (0x484D0200, hm.OKAY)
+    assert model.read(hm.ID | 0x3) == (0x484D0200, hm.OKAY)
     for wstrb in range(16):
         assert model.write(hm.ID, 0xB7B2FEFE, wstrb=wstrb) == (hm.SLVERR, None)
-    assert model.read(hm.ID) == (0x484D0102, hm.OKAY)
+    assert model.read(hm.ID) == (0x484D0200, hm.OKAY)
 
     # the words above it stay unmapped
     for address in range(hm.ID + 4, hm.CHANNEL_BASE, 4):
@@ -269,7 +269,7 @@
     # a wafer open changes nothing
     model = one_sample_model()
     assert model.write(hm.ID, 0, wstrb=0xF)[0] == hm.SLVERR
-    assert model.read(hm.ID) == (0x484D0102, hm.OKAY)
+    assert model.read(hm.ID) == (0x484D0200, hm.OKAY)
 
 
 # Committed cases
