// ============================================================================
// mls_sram_256x64.sv - 256 x 64 SRAM macro with BIST collar
// ============================================================================

module mls_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;

  // collar mux
  assign macro_ce    = bist_sel ? bist_ce    : ce;
  assign macro_we    = bist_sel ? bist_we    : we;
  assign macro_addr  = bist_sel ? bist_addr  : addr;
  assign macro_wdata = bist_sel ? bist_wdata : wdata;

  // Clock gate of the macro: its clock pin takes an edge only where the
  // macro is enabled, by the functional port or by the BIST. With the enable
  // low the macro neither reads nor writes, so its array is unchanged; its
  // read port, which is undefined after such an edge, holds the last word.
  // Scan enable opens the gate in shift, as at every clock gate.
  logic macro_clk;

  mls_clock_gate u_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (scan_en),
    .gclk        (macro_clk)
  );

  // macro, read data registered inside
  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (macro_clk),
    .ce_in   (macro_ce)
  );

endmodule
