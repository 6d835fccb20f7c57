--- a/tb/pfr_model.sv
+++ b/tb/pfr_model.sv
@@ -285,7 +285,7 @@
 
     function void reset();
       ctrl = 3'b111;
-      passes = 4'd0;
+      passes = 4'd4;
       max_fraction = 9'd256;
       min_total = 16'd1;
     endfunction
