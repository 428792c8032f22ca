// ============================================================================
// mls_slice_sweep.sv - initialization sweep and operating mode
// ============================================================================

module mls_slice_sweep
  import mls_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 bist_run,
  output logic                 running,
  output logic                 clear,
  output logic                 writing,
  output logic [FLOW_BITS-1:0] address
);

  localparam logic [FLOW_BITS-1:0] LAST = '1;

  logic active;
  logic bist_last;

  // ---------------------------------------------------------------- sweep
  // The sweep starts when reset ends and again when BIST ends or is aborted.
  // BIST stops a sweep in progress.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active    <= 1'b1;
      bist_last <= 1'b0;
      address   <= '0;
    end else begin
      bist_last <= bist_run;

      if (bist_run) begin
        active  <= 1'b0;
        address <= '0;
      end else if (bist_last) begin
        active  <= 1'b1;
        address <= '0;
      end else if (active) begin
        active  <= (address != LAST);
        address <= address + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- mode
  assign writing = rst_n && active && !bist_run;
  assign clear   = active || bist_run || bist_last;
  assign running = rst_n && !clear;

endmodule
