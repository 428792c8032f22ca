// ============================================================================
// mls_slice_window.sv - forwarding window tags and cost words
// ============================================================================

module mls_slice_window
  import mls_pkg::*;
#(
  parameter int DEPTH = FWD_DEPTH
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             clear,

  // descriptor port
  input  logic [FLOW_BITS-1:0]             desc_flow,
  output logic [DEPTH-1:0]                 desc_match,
  input  logic [DEPTH-1:0]                 desc_select,
  output logic [NUM_LINKS*COST_BITS-1:0]   desc_word,

  // feedback port
  input  logic [FLOW_BITS-1:0]             fb_flow,
  output logic [DEPTH-1:0]                 fb_match,
  input  logic [DEPTH-1:0]                 fb_select,
  output logic [NUM_LINKS*COST_BITS-1:0]   fb_word,
  output logic [FLOW_BITS-1:0]             fb_tag,
  output logic                             fb_used,

  // writes
  input  logic [DEPTH-1:0]                 tag_write,
  input  logic [FLOW_BITS-1:0]             tag_data,
  input  logic [DEPTH*NUM_LINKS-1:0]       lane_write,
  input  logic [NUM_LINKS*COST_BITS-1:0]   lane_data
);

  localparam int WORD_BITS = NUM_LINKS * COST_BITS;

  logic [DEPTH-1:0]                 valid;
  logic [DEPTH-1:0][FLOW_BITS-1:0]  tag;
  logic [DEPTH-1:0][WORD_BITS-1:0]  word;

  // ---------------------------------------------------------------- valid flags
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid <= '0;
    end else begin
      valid <= valid | tag_write;
    end
  end

  // ---------------------------------------------------------------- storage
  // Each tag and each 16-bit lane has its own clock gate, so a write to one
  // lane needs no hold path on the other 2,000-odd bits.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                 tag_clock;
    logic [FLOW_BITS-1:0] tag_stored;

    mls_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (tag_write[entry]),
      .test_enable (scan_en),
      .gclk        (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      tag_stored <= tag_data;
    end

    assign tag[entry] = tag_stored;

    for (genvar link = 0; link < NUM_LINKS; link++) begin : g_lane
      logic                 lane_clock;
      logic [COST_BITS-1:0] lane_stored;

      mls_clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (lane_write[entry*NUM_LINKS + link]),
        .test_enable (scan_en),
        .gclk        (lane_clock)
      );

      always_ff @(posedge lane_clock) begin
        lane_stored <= lane_data[link*COST_BITS +: COST_BITS];
      end

      assign word[entry][link*COST_BITS +: COST_BITS] = lane_stored;
    end
  end

  // ---------------------------------------------------------------- tag compare
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      desc_match[entry] = valid[entry] && (tag[entry] == desc_flow);
      fb_match[entry]   = valid[entry] && (tag[entry] == fb_flow);
    end
  end

  // ---------------------------------------------------------------- read muxes
  always_comb begin
    desc_word = '0;
    fb_word   = '0;
    fb_tag    = '0;
    fb_used   = 1'b0;

    for (int entry = 0; entry < DEPTH; entry++) begin
      desc_word = desc_word | (word[entry] & {WORD_BITS{desc_select[entry]}});
      fb_word   = fb_word   | (word[entry] & {WORD_BITS{fb_select[entry]}});
      fb_tag    = fb_tag    | (tag[entry]  & {FLOW_BITS{fb_select[entry]}});
      fb_used   = fb_used   | (valid[entry] & fb_select[entry]);
    end
  end

endmodule
