// ============================================================================
// mls_xbar_arbiter.sv - crossbar allocation for one set of free links
// ============================================================================

module mls_xbar_arbiter (
  input  logic [3:0]      free,
  input  logic [1:0]      turn,
  input  logic [3:0]      head_valid,
  input  logic [3:0][3:0] need,
  input  logic [3:0]      cancel_valid,
  input  logic [3:0]      cancel_turn,
  input  logic [3:0]      stop,
  output logic [3:0]      cancel_load,
  output logic [3:0]      grant,
  output logic [3:0][3:0] source,
  output logic            advance
);

  logic [3:0] ask;
  logic [3:0] open;

  // ---------------------------------------------------------------- cancels
  always_comb begin
    ask = '0;
    for (int k = 0; k < 4; k++) begin
      if (head_valid[k]) begin
        ask = ask | need[k];
      end
    end
  end

  assign cancel_load = free & cancel_valid & (cancel_turn | stop | ~ask);
  assign open        = free & ~cancel_load & ~stop;

  // ---------------------------------------------------------------- copies
  always_comb begin
    logic [3:0] claimed;
    logic [3:0] reserved;
    logic [1:0] slice;

    claimed  = '0;
    reserved = '0;
    grant    = '0;

    for (int p = 0; p < 4; p++) begin
      slice = turn + 2'(p);

      if (head_valid[slice] && (need[slice] & ~(open & ~claimed & ~reserved)) == '0) begin
        grant[slice] = 1'b1;
        claimed      = claimed | need[slice];
      end

      if (p == 0 && head_valid[slice] && !grant[slice]) begin
        reserved = need[slice];
      end
    end
  end

  assign advance = !head_valid[turn] || grant[turn];

  // ---------------------------------------------------------------- sources
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < 4; k++) begin
        source[l][k] = grant[k] & need[k][l];
      end
    end
  end

endmodule
