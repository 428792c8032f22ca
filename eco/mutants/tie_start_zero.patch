deliberate test bug: tie_start stuck at 0, which is the 1.0 rule of the lowest index first.

--- a/rtl/mls_slice_select.sv
+++ b/rtl/mls_slice_select.sv
@@ -46,7 +46,7 @@
   logic [NUM_LINKS-1:0][1:0]           tie_rank;
   logic [NUM_LINKS-1:0][NUM_LINKS-1:0] beats;
 
-  assign tie_start = a_flow[1:0] + a_seq[1:0];
+  assign tie_start = 2'd0;
 
   always_comb begin
     for (int link = 0; link < NUM_LINKS; link++) begin
