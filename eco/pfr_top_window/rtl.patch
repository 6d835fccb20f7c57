--- a/rtl/top/pfr_regfile.sv
+++ b/rtl/top/pfr_regfile.sv
@@ -121,7 +121,7 @@
   always_ff @(posedge axi_clk) begin
     if (reset_q) begin
       ctrl_q <= 3'b111;
-      passes_q <= 4'd0;
+      passes_q <= 4'd4;
       max_fraction_q <= 9'd256;
       min_total_q <= 16'd1;
     end else if (write_fire) begin
