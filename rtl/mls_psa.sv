// ============================================================================
// mls_psa.sv - 16-bit parallel signature register
// ============================================================================

module mls_psa (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        step,
  input  logic [15:0] data,
  output logic [15:0] signature
);

  // Internal-feedback MISR on the primitive polynomial
  // x^16 + x^15 + x^13 + x^4 + 1.
  localparam logic [15:0] FEEDBACK = 16'hA011;
  localparam logic [15:0] START    = 16'hFFFF;

  logic [15:0] state;
  logic [15:0] shifted;

  // shift with feedback
  assign shifted = {state[14:0], 1'b0} ^ (state[15] ? FEEDBACK : 16'h0000);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state <= START;
    end else if (step) begin
      state <= shifted ^ data;
    end
  end

  assign signature = state;

endmodule
