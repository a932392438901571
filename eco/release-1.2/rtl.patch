--- a/rtl/hma_release.sv
+++ b/rtl/hma_release.sv
@@ -1,7 +1,8 @@
 // Release number as tie cells, one a bit, so that a later release can change it in metal alone.
 // The layout places a tie of the other value beside each of them as a spare.
 module hma_release #(
-  parameter logic [15:0] NUMBER = 16'h0101
+  // Release 1.2 moved bits 0 and 1 to their spares in metal, on release 1.1's layout
+  parameter logic [15:0] NUMBER = 16'h0102
 ) (
   output logic [15:0] number
 );
