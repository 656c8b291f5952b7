Metal-only revision of the eight-multiplier grade: a path length at 65,535,
exactly or by overflow, is given as 65,534 (specification, section 17)
--- a/rtl/partition/bicubic_interpolator.sv
+++ b/rtl/partition/bicubic_interpolator.sv
@@ -439,12 +439,14 @@
   // ==========================================================================
   // Path lengths
   // ==========================================================================
+  // 0xFFFF is the output framer's no-data code, so a length that would reach
+  // it, by overflow or exactly, is given as 0xFFFE.
   function automatic logic [15:0] path_length(input logic [17:0] quotient);
     if (quotient[17]) begin
       return 16'd0;
     end
-    if (quotient[16]) begin
-      return 16'hFFFF;
+    if (quotient[16] || &quotient[15:1]) begin
+      return 16'hFFFE;
     end
     return quotient[15:0];
   endfunction
