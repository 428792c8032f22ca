// ============================================================================
// mls_slice_policy.sv - policy access port and posted write
// ============================================================================

module mls_slice_policy
  import mls_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  running,

  // input registers
  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [FLOW_BITS-1:0]  cfg_flow,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_done,
  output logic [31:0]           cfg_rdata,

  // descriptor pipeline
  input  logic                  slot_free,
  input  logic [FLOW_BITS-1:0]  bypass_flow,
  output logic                  bypass_hit,
  output logic [31:0]           bypass_data,
  output logic                  hold_desc,

  // policy macro
  output logic                  macro_ce,
  output logic                  macro_we,
  output logic [FLOW_BITS-1:0]  macro_addr,
  output logic [31:0]           macro_wdata,
  input  logic [31:0]           macro_rdata,

  output logic                  busy
);

  localparam logic [4:0] WAIT_LIMIT = 5'd15;

  logic                 taken;
  logic                 posted_valid;
  logic [FLOW_BITS-1:0] posted_flow;
  logic [31:0]          posted_data;
  logic                 read_flight;
  logic [4:0]           wait_count;

  // ---------------------------------------------------------------- requests
  // A request is taken once. cfg_valid still reads high for a cycle or two
  // after cfg_done, so it must fall before the next request is taken. A read
  // goes ahead of the posted write, whose requester has already been
  // answered, and returns the posted word when both name the same flow.
  logic request;
  logic read_request;
  logic write_fire;
  logic read_fire;
  logic post;
  logic waiting;

  assign request      = running && cfg_valid && !taken;
  assign read_request = request && !cfg_write;
  assign read_fire    = running && slot_free && read_request;
  assign write_fire   = running && slot_free && posted_valid && !read_request;
  assign post         = request && cfg_write && (!posted_valid || write_fire);
  assign waiting      = posted_valid || read_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken        <= 1'b0;
      posted_valid <= 1'b0;
      read_flight  <= 1'b0;
      cfg_done     <= 1'b0;
      wait_count   <= '0;
    end else begin
      taken        <= cfg_valid && (taken || post || read_fire);
      posted_valid <= post || (posted_valid && !write_fire);
      read_flight  <= read_fire;
      cfg_done     <= post || read_flight;

      if (!waiting || write_fire || read_fire) begin
        wait_count <= '0;
      end else if (wait_count != '1) begin
        wait_count <= wait_count + 5'd1;
      end
    end
  end

  // forced slot after 16 cycles
  assign hold_desc = waiting && (wait_count == WAIT_LIMIT);

  // ---------------------------------------------------------------- posted write
  logic posted_clock;

  mls_clock_gate u_posted_gate (
    .clk         (clk),
    .enable      (post),
    .test_enable (scan_en),
    .gclk        (posted_clock)
  );

  always_ff @(posedge posted_clock) begin
    posted_flow <= cfg_flow;
    posted_data <= cfg_wdata;
  end

  assign bypass_hit  = posted_valid && (posted_flow == bypass_flow);
  assign bypass_data = posted_data;

  // ---------------------------------------------------------------- read data
  logic read_clock;

  mls_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_flight),
    .test_enable (scan_en),
    .gclk        (read_clock)
  );

  always_ff @(posedge read_clock) begin
    cfg_rdata <= (posted_valid && posted_flow == cfg_flow) ? posted_data : macro_rdata;
  end

  // ---------------------------------------------------------------- macro requests
  assign macro_ce    = running && waiting;
  assign macro_we    = !read_request;
  assign macro_addr  = read_request ? cfg_flow : posted_flow;
  assign macro_wdata = posted_data;

  assign busy = posted_valid || read_flight || cfg_done;

endmodule
