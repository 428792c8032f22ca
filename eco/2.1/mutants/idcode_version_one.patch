deliberate test bug: the IDCODE version field is left at 1, so release 2.1 reads 0x14A4D001.

--- a/rtl/mls_pkg.sv
+++ b/rtl/mls_pkg.sv
@@ -32,7 +32,7 @@
 
   // ---------------------------------------------------------- reset values
   localparam logic [31:0] BLOCK_ID      = 32'h4A4D_0201;
-  localparam logic [31:0] IDCODE        = 32'h24A4_D001;
+  localparam logic [31:0] IDCODE        = 32'h14A4_D001;
   localparam logic [15:0] INIT_COST_RST = 16'h0800;
   localparam logic [31:0] POLICY_RST    = 32'h0000_000F;
 
