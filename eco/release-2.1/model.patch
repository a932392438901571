--- a/model/hma_model.py
+++ b/model/hma_model.py
@@ -35,9 +35,9 @@
 
 # ID: block code, then the major and minor release numbers. Release 1.2 changed the minor
 # number from 1 to 2 in metal alone, on release 1.1's layout; release 2.0 is the 115 MHz
-# speed grade.
+# speed grade, and release 2.1 is release 2.0 with less power.
 BLOCK_CODE = 0x484D
-RELEASE = (2, 0)
+RELEASE = (2, 1)
 ID_VALUE = BLOCK_CODE << 16 | RELEASE[0] << 8 | RELEASE[1]
 
 # FP constants
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -254,11 +254,11 @@
 
 def test_release_id():
     model = hm.HazeMapAccumulator()
-    assert model.read(hm.ID) == (0x484D0200, hm.OKAY)
-    assert model.read(hm.ID | 0x3) == (0x484D0200, hm.OKAY)
+    assert model.read(hm.ID) == (0x484D0201, hm.OKAY)
+    assert model.read(hm.ID | 0x3) == (0x484D0201, hm.OKAY)
     for wstrb in range(16):
         assert model.write(hm.ID, 0xB7B2FEFE, wstrb=wstrb) == (hm.SLVERR, None)
-    assert model.read(hm.ID) == (0x484D0200, hm.OKAY)
+    assert model.read(hm.ID) == (0x484D0201, hm.OKAY)
 
     # the words above it stay unmapped
     for address in range(hm.ID + 4, hm.CHANNEL_BASE, 4):
@@ -269,7 +269,7 @@
     # a wafer open changes nothing
     model = one_sample_model()
     assert model.write(hm.ID, 0, wstrb=0xF)[0] == hm.SLVERR
-    assert model.read(hm.ID) == (0x484D0200, hm.OKAY)
+    assert model.read(hm.ID) == (0x484D0201, hm.OKAY)
 
 
 # Committed cases
