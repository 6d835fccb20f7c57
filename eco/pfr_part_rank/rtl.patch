--- a/rtl/part/pfr_part_ranker.sv
+++ b/rtl/part/pfr_part_ranker.sv
@@ -115,7 +115,7 @@
   end
 
   // fraction dividers
-  assign tag_in = {cap_index == 4'(READS - 1), cap_parity, cap_total_ok, cap_tie};
+  assign tag_in = {cap_index == 4'(READS - 2), cap_parity, cap_total_ok, cap_tie};
 
   always_ff @(posedge clk) begin
     if (rst) begin
