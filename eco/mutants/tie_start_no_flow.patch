deliberate test bug: tie_start from the sequence number alone, without the flow index.

--- a/rtl/mls_slice_select.sv
+++ b/rtl/mls_slice_select.sv
@@ -46,7 +46,7 @@
   logic [NUM_LINKS-1:0][1:0]           tie_rank;
   logic [NUM_LINKS-1:0][NUM_LINKS-1:0] beats;
 
-  assign tie_start = a_flow[1:0] + a_seq[1:0];
+  assign tie_start = a_seq[1:0];
 
   always_comb begin
     for (int link = 0; link < NUM_LINKS; link++) begin
