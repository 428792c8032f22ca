Attempt 3 (not released): a cancel gives way to the links that the turn slice's head needs.

--- a/rtl/mls_xbar_arbiter.sv
+++ b/rtl/mls_xbar_arbiter.sv
@@ -29,7 +29,11 @@
     end
   end
 
-  assign cancel_load = free & cancel_valid & (cancel_turn | stop | ~ask);
+  // A cancel gives way to the links that the turn slice's head needs.
+  logic [3:0] turn_need;
+
+  assign turn_need   = head_valid[turn] ? need[turn] : 4'b0;
+  assign cancel_load = free & cancel_valid & ((cancel_turn & ~turn_need) | stop | ~ask);
   assign open        = free & ~cancel_load & ~stop;
 
   // ---------------------------------------------------------------- copies
