deliberate test bug: tie_start added to the link index instead of subtracted.

--- a/rtl/mls_slice_select.sv
+++ b/rtl/mls_slice_select.sv
@@ -50,7 +50,7 @@
 
   always_comb begin
     for (int link = 0; link < NUM_LINKS; link++) begin
-      tie_rank[link] = 2'(link) - tie_start;
+      tie_rank[link] = 2'(link) + tie_start;
     end
   end
 
