--- a/tb/jacinth_tb.sv
+++ b/tb/jacinth_tb.sv
@@ -946,8 +946,8 @@
   localparam int OP_BYPASS      = 8'hFF;
 
   // Identity of the release
-  localparam int ID_VALUE       = 32'h4A4D_0100;
-  localparam int IDCODE_VALUE   = 32'h14A4_D001;
+  localparam int ID_VALUE       = 32'h4A4D_0201;
+  localparam int IDCODE_VALUE   = 32'h24A4_D001;
 
   int      tap_state = TAP_RESET;
   bit      tap_watch = 0;
