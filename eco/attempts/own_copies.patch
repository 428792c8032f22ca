Attempt 2 (not released): each link's prediction adds the airtime of the slice's own last five decisions, with the tie order of release 1.1.

--- a/rtl/mls_slice_select.sv
+++ b/rtl/mls_slice_select.sv
@@ -31,21 +31,66 @@
   output logic                           busy
 );
 
-  logic [NUM_LINKS-1:0][TIME_BITS-1:0] predicted;
   logic [NUM_LINKS-1:0][TIME_BITS-1:0] airtime;
 
-  assign predicted = a_predicted;
   assign airtime   = a_airtime;
 
+  // ---------------------------------------------------------------- own copies
+  // The broadcast backlog holds a decision five edges after its stage S, so
+  // each link's prediction adds the airtime that this slice gave it in its
+  // last five decisions: the one in stage S and four older ones.
+  localparam int HISTORY = 4;
+
+  logic [HISTORY-1:0][NUM_LINKS-1:0][TIME_BITS-1:0] history;
+  logic [NUM_LINKS-1:0][TIME_BITS+3:0]              own;
+  logic [NUM_LINKS-1:0][TIME_BITS-1:0]              predicted;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      history <= '0;
+    end else begin
+      for (int link = 0; link < NUM_LINKS; link++) begin
+        history[0][link] <= add_time[link*TIME_BITS +: TIME_BITS];
+      end
+      for (int age = 1; age < HISTORY; age++) begin
+        history[age] <= history[age-1];
+      end
+    end
+  end
+
+  always_comb begin
+    for (int link = 0; link < NUM_LINKS; link++) begin
+      own[link] = (TIME_BITS+4)'(a_predicted[link*TIME_BITS +: TIME_BITS])
+                + (TIME_BITS+4)'(add_time[link*TIME_BITS +: TIME_BITS]);
+      for (int age = 0; age < HISTORY; age++) begin
+        own[link] = own[link] + (TIME_BITS+4)'(history[age][link]);
+      end
+      predicted[link] = (own[link][TIME_BITS+3:TIME_BITS] != '0) ? '1 : own[link][TIME_BITS-1:0];
+    end
+  end
+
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
