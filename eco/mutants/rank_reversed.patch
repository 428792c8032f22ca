deliberate test bug: the tie order runs downwards from tie_start instead of upwards.

--- a/rtl/mls_slice_select.sv
+++ b/rtl/mls_slice_select.sv
@@ -50,7 +50,7 @@
 
   always_comb begin
     for (int link = 0; link < NUM_LINKS; link++) begin
-      tie_rank[link] = 2'(link) - tie_start;
+      tie_rank[link] = tie_start - 2'(link);
     end
   end
 
