Release 1.1: equal predictions rank from link (flow + seq) mod 4 upwards.

--- a/rtl/mls_slice_select.sv
+++ b/rtl/mls_slice_select.sv
@@ -38,14 +38,27 @@
   assign airtime   = a_airtime;
 
   // ---------------------------------------------------------------- ranking
-  // beats[i][j]: link i ranks ahead of link j, the lower index winning a tie.
+  // Equal predictions rank from link (flow + seq) mod 4 upwards, so that
+  // ties of different flows and of consecutive sequence numbers spread over
+  // the links instead of all taking the lowest index.
+  // beats[i][j]: link i ranks ahead of link j.
+  logic [1:0]                          tie_start;
+  logic [NUM_LINKS-1:0][1:0]           tie_rank;
   logic [NUM_LINKS-1:0][NUM_LINKS-1:0] beats;
 
+  assign tie_start = a_flow[1:0] + a_seq[1:0];
+
+  always_comb begin
+    for (int link = 0; link < NUM_LINKS; link++) begin
+      tie_rank[link] = 2'(link) - tie_start;
+    end
+  end
+
   always_comb begin
     beats = '0;
     for (int i = 0; i < NUM_LINKS; i++) begin
       for (int j = i + 1; j < NUM_LINKS; j++) begin
-        beats[i][j] = predicted[i] <= predicted[j];
+        beats[i][j] = {predicted[i], tie_rank[i]} < {predicted[j], tie_rank[j]};
         beats[j][i] = !beats[i][j];
       end
     end
