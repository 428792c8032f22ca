deliberate test bug: beats compares the predictions alone, so a tie goes to the higher index.

--- a/rtl/mls_slice_select.sv
+++ b/rtl/mls_slice_select.sv
@@ -58,7 +58,7 @@
     beats = '0;
     for (int i = 0; i < NUM_LINKS; i++) begin
       for (int j = i + 1; j < NUM_LINKS; j++) begin
-        beats[i][j] = {predicted[i], tie_rank[i]} < {predicted[j], tie_rank[j]};
+        beats[i][j] = predicted[i] < predicted[j];
         beats[j][i] = !beats[i][j];
       end
     end
