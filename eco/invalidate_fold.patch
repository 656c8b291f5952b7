Revision B of the eight-multiplier grade top: an invalidate code enters the
release order only when none has entered since the last view code
(specification, section 18)
--- a/rtl/top/pair_dealer.sv
+++ b/rtl/top/pair_dealer.sv
@@ -546,6 +546,13 @@
   // The packed west stream carries no partition flag, so a release to
   // partition 2 then has a code of its own for the scatter report.
   logic [2:0] sequence_next;
+  logic       invalidate_written;
+  logic       invalidate_code;
+
+  // Every invalidate code between two view codes acts on the same view, so
+  // only the first is written. The release order then never holds more than
+  // two of them, however many link resets arrive while out_ready is low.
+  assign invalidate_code = invalidate_push & ~invalidate_written;
 
   always_comb begin
     sequence_next = SEQUENCE_IDLE;
@@ -561,11 +568,21 @@
       sequence_next = SEQUENCE_VIEW;
     end else if (drain_start) begin
       sequence_next = SEQUENCE_DRAIN;
-    end else if (invalidate_push) begin
+    end else if (invalidate_code) begin
       sequence_next = SEQUENCE_INVALIDATE;
     end
   end
 
+  always_ff @(posedge clk_core or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      invalidate_written <= 1'b0;
+    end else if (sequence_next == SEQUENCE_VIEW) begin
+      invalidate_written <= 1'b0;
+    end else if (invalidate_push) begin
+      invalidate_written <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk_core or negedge rst_core_n) begin
     if (!rst_core_n) begin
       east_sequence_code   <= SEQUENCE_IDLE;
