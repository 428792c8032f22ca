// ============================================================================
// mls_pkg.sv - shared sizes and field positions
// ============================================================================

package mls_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int FWD_DEPTH    = 40;
  localparam int FIFO_DEPTH   = 12;
  localparam int NUM_SLICES   = 4;
  localparam int NUM_LINKS    = 4;
  localparam int FLOW_BITS    = 8;
  localparam int SEQ_BITS     = 12;
  localparam int LEN_BITS     = 14;
  localparam int HANDLE_BITS  = 32;
  localparam int COST_BITS    = 16;
  localparam int TIME_BITS    = 20;
  localparam int EDCA_BITS    = 7;

  // ------------------------------------------------------------ port words
  localparam int DESC_BITS    = 96;
  localparam int OUT_BITS     = 104;
  localparam int FB_BITS      = 64;
  localparam int ST_BITS      = 48;
  localparam int DEC_BITS     = 113;
  localparam int DEC_RESTART  = 112;

  // ----------------------------------------------------- output word kinds
  localparam logic [1:0] KIND_SINGLE = 2'd0;
  localparam logic [1:0] KIND_DUP    = 2'd1;
  localparam logic [1:0] KIND_CANCEL = 2'd2;
  localparam logic [1:0] KIND_DROP   = 2'd2;

  // ---------------------------------------------------------- reset values
  localparam logic [31:0] BLOCK_ID      = 32'h4A4D_0205;
  localparam logic [31:0] IDCODE        = 32'h64A4_D001;
  localparam logic [15:0] INIT_COST_RST = 16'h0800;
  localparam logic [31:0] POLICY_RST    = 32'h0000_000F;

endpackage
