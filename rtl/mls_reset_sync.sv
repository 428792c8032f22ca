// ============================================================================
// mls_reset_sync.sv - reset synchronizer with test bypass
// ============================================================================

module mls_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic rst_synced_n;

  // Assertion and release are both taken through the two stages, so the
  // reset reaches the domain only at clock edges.
  mls_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_in_n),
    .q   (rst_synced_n)
  );

  // scan bypass
  assign rst_out_n = test_mode ? rst_in_n : rst_synced_n;

endmodule
