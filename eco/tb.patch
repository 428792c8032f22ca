The scoreboard ranks links with equal predictions in the descriptor's tie order of release 1.1.
The backlog experiment takes the first probe after the last one on link 0, since a tie can now pick link 1.

--- a/tb/jacinth_tb_pkg.sv
+++ b/tb/jacinth_tb_pkg.sv
@@ -192,4 +192,5 @@
   // edca holds the delay of the flow's category on each link, in 32 ns units.
+  // Equal predictions go to the link that comes first from tie_start on.
   function automatic outcome_t predict(int policy, int length, int cost [4], int backlog [4],
-                                       bit up [4], int edca [4]);
+                                       bit up [4], int edca [4], int tie_start);
     outcome_t result;
@@ -219,5 +220,8 @@
     best = -1;
-    for (int l = 0; l < 4; l++)
+    for (int step = 0; step < 4; step++) begin
+      int l;
+      l = (tie_start + step) % 4;
       if (policy[l] && up[l] && (best < 0 || predicted[l] < predicted[best]))
         best = l;
+    end
     result.kind = OUT_SINGLE;
@@ -228,5 +232,8 @@
     second = -1;
-    for (int l = 0; l < 4; l++)
+    for (int step = 0; step < 4; step++) begin
+      int l;
+      l = (tie_start + step) % 4;
       if (l != best && policy[l] && up[l] && (second < 0 || predicted[l] < predicted[second]))
         second = l;
+    end
     result.kind = OUT_DUP;
@@ -753,3 +760,3 @@
                                                                model_cost_pending[g][n - 1].sample);
-        want = predict(policies[p], length, cost, backlog, up, edca);
+        want = predict(policies[p], length, cost, backlog, up, edca, (desc_flow(rec.data) + desc_seq(rec.data)) % 4);
         if (want.kind == OUT_DROP)
--- a/tb/jacinth_tb_tests.svh
+++ b/tb/jacinth_tb_tests.svh
@@ -148,3 +148,5 @@
 
-      // Find X and the first probe of each slice that went to link 1
+      // Find X and the first probe of each slice that went to link 1 after
+      // the last one on link 0. A probe whose tie order puts link 1 first
+      // takes it on equal predictions too, so link 1 alone does not show X.
       x_edge = -1;
@@ -162,3 +164,3 @@
           if (descs[i].slice == k && desc_flow(descs[i].data) == 200 && descs[i].edge_n > x_edge - 2
-              && int'(descs[i].data[63:34]) >= first_handle[k] && first_edge < 0) begin
+              && int'(descs[i].data[63:34]) >= first_handle[k]) begin
             int link;
@@ -168,3 +170,5 @@
                 link = loads[j].link;
-            if (link == 1)
+            if (link == 0)
+              first_edge = -1;
+            else if (link == 1 && first_edge < 0)
               first_edge = descs[i].edge_n;
