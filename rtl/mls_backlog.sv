// ============================================================================
// mls_backlog.sv - per-link backlog and its broadcast
// ============================================================================

module mls_backlog
  import mls_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,

  input  logic [NUM_SLICES-1:0][NUM_LINKS-1:0]          add_valid,
  input  logic [NUM_SLICES-1:0][NUM_LINKS*TIME_BITS-1:0] add_time,
  input  logic [NUM_LINKS-1:0]                          drained_valid,
  input  logic [NUM_LINKS-1:0][18:0]                    drained,
  input  logic [NUM_LINKS-1:0]                          withdrawn_valid,
  input  logic [NUM_LINKS-1:0][TIME_BITS-1:0]           withdrawn_time,

  output logic [NUM_SLICES-1:0][NUM_LINKS*TIME_BITS-1:0] slice_backlog
);

  localparam int SUM_BITS     = TIME_BITS + 4;
  localparam int REMOVED_BITS = TIME_BITS + 1;

  localparam logic [TIME_BITS-1:0] TIME_MAX = '1;

  // ---------------------------------------------------------------- input registers
  logic [NUM_SLICES-1:0][NUM_LINKS-1:0][TIME_BITS-1:0] added;
  logic [NUM_LINKS-1:0][REMOVED_BITS-1:0]               removed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      added   <= '0;
      removed <= '0;
    end else begin
      for (int k = 0; k < NUM_SLICES; k++) begin
        for (int l = 0; l < NUM_LINKS; l++) begin
          added[k][l] <= add_valid[k][l] ? add_time[k][l*TIME_BITS +: TIME_BITS] : '0;
        end
      end

      // A withdrawn copy never reaches its link, so it is never reported
      // as drained and is taken off here, in step with a status word
      // transferred at the same edge.
      for (int l = 0; l < NUM_LINKS; l++) begin
        removed[l] <= (drained_valid[l] ? REMOVED_BITS'(drained[l]) : '0)
                    + (withdrawn_valid[l] ? REMOVED_BITS'(withdrawn_time[l]) : '0);
      end
    end
  end

  // ---------------------------------------------------------------- update
  // The sum is wide enough for every term, and only the result is clamped.
  logic [NUM_LINKS-1:0][TIME_BITS-1:0] backlog;
  logic [NUM_LINKS-1:0][SUM_BITS-1:0]  total;

  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      total[l] = SUM_BITS'(backlog[l]) - SUM_BITS'(removed[l]);
      for (int k = 0; k < NUM_SLICES; k++) begin
        total[l] = total[l] + SUM_BITS'(added[k][l]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog <= '0;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        if (total[l][SUM_BITS-1]) begin
          backlog[l] <= '0;
        end else if (total[l][SUM_BITS-2:TIME_BITS] != '0) begin
          backlog[l] <= TIME_MAX;
        end else begin
          backlog[l] <= total[l][TIME_BITS-1:0];
        end
      end
    end
  end

  // ---------------------------------------------------------------- broadcast
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_backlog <= '0;
    end else begin
      for (int k = 0; k < NUM_SLICES; k++) begin
        slice_backlog[k] <= backlog;
      end
    end
  end

endmodule
