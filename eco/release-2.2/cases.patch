--- a/tests/cases/registers.stim.hex
+++ b/tests/cases/registers.stim.hex
@@ -5,7 +5,7 @@
 20000000000000000000000C00000000
 20000000000000000000001000000000
 20000000000000000000001400000000
-200000000000000000000018484D0201
+200000000000000000000018484D0202
 20000000000000000000001C00000000
 20000000000000000000002000000000
 20000000000000000000002400000000
@@ -307,7 +307,7 @@
 1000000000000000000002F4FFFFFFFF
 2000000000000000000000F400000000
 100000000000000000000218FFFFFFFF
-200000000000000000000018484D0201
+200000000000000000000018484D0202
 10000000000000000000021CFFFFFFFF
 20000000000000000000001C00000000
 100000000000000000000220FFFFFFFF
