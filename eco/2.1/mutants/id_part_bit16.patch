deliberate test bug: bit 16 of the ID register, the lowest bit of the part field, is flipped (0x4A4C0201).

--- a/rtl/mls_pkg.sv
+++ b/rtl/mls_pkg.sv
@@ -31,7 +31,7 @@
   localparam logic [1:0] KIND_DROP   = 2'd2;
 
   // ---------------------------------------------------------- reset values
-  localparam logic [31:0] BLOCK_ID      = 32'h4A4D_0201;
+  localparam logic [31:0] BLOCK_ID      = 32'h4A4C_0201;
   localparam logic [31:0] IDCODE        = 32'h24A4_D001;
   localparam logic [15:0] INIT_COST_RST = 16'h0800;
   localparam logic [31:0] POLICY_RST    = 32'h0000_000F;
