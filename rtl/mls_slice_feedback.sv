// ============================================================================
// mls_slice_feedback.sv - feedback queue, cost updates and window misses
// ============================================================================

module mls_slice_feedback
  import mls_pkg::*;
#(
  parameter int DEPTH = FWD_DEPTH
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             running,
  input  logic                             clear,

  // input register
  input  logic                             word_valid,
  input  logic [FLOW_BITS-1:0]             word_flow,
  input  logic [1:0]                       word_link,
  input  logic [COST_BITS-1:0]             word_sample,
  output logic                             fb_ready,

  // window
  output logic [FLOW_BITS-1:0]             lookup_flow,
  input  logic [DEPTH-1:0]                 lookup_match,
  output logic [DEPTH-1:0]                 read_select,
  input  logic [NUM_LINKS*COST_BITS-1:0]   read_word,
  input  logic [FLOW_BITS-1:0]             read_tag,
  input  logic                             read_used,
  output logic [DEPTH-1:0]                 tag_write,
  output logic [FLOW_BITS-1:0]             tag_data,
  output logic [DEPTH*NUM_LINKS-1:0]       lane_write,
  output logic [NUM_LINKS*COST_BITS-1:0]   lane_data,

  // cost macro
  input  logic [NUM_LINKS*COST_BITS-1:0]   macro_rdata,
  input  logic [NUM_LINKS*COST_BITS-1:0]   fetched_word,
  output logic                             macro_ce,
  output logic                             macro_we,
  output logic [FLOW_BITS-1:0]             macro_addr,
  output logic [NUM_LINKS*COST_BITS-1:0]   macro_wdata,

  output logic                             hold_desc,
  output logic                             busy
);

  localparam int WORD_BITS = NUM_LINKS * COST_BITS;

  typedef struct packed {
    logic [COST_BITS-1:0] sample;
    logic [1:0]           link;
    logic [FLOW_BITS-1:0] flow;
  } update_t;

  function automatic logic [COST_BITS-1:0] lane(input logic [WORD_BITS-1:0] word,
                                                input logic [1:0]           link);
    return word[link*COST_BITS +: COST_BITS];
  endfunction

  // ---------------------------------------------------------------- queue head
  update_t       arriving;
  update_t [1:0] queued;
  logic    [1:0] queued_valid;
  update_t       head;
  logic          head_valid;

  assign arriving    = '{sample: word_sample, link: word_link, flow: word_flow};
  assign head        = queued_valid[0] ? queued[0] : arriving;
  assign head_valid  = queued_valid[0] || word_valid;
  assign lookup_flow = head.flow;

  // ---------------------------------------------------------------- miss state
  logic             phase_one;
  logic             phase_two;
  logic             phase_three;
  logic             pending;
  logic [DEPTH-1:0] fill_entry;
  logic [DEPTH-1:0] write_pointer;
  update_t          missed;

  // ---------------------------------------------------------------- lookup
  // Words are looked up strictly in arrival order. The cycle after a miss
  // lends the feedback read mux to the eviction. A hit cannot be looked up
  // in the cycle before the fill, which takes the update stage, and the next
  // miss waits until then so that the macro cycles of two misses never
  // interleave. A word that hits the entry still being filled waits for its
  // data.
  logic hit;
  logic pending_hit;
  logic lookup_open;
  logic consume;
  logic take_hit;
  logic take_miss;

  assign hit         = |lookup_match;
  assign pending_hit = pending && |(lookup_match & fill_entry);
  assign lookup_open = running && !phase_one && (hit ? !phase_three : !phase_two);
  assign consume     = head_valid && lookup_open && !pending_hit;
  assign take_hit    = consume && hit;
  assign take_miss   = consume && !hit;

  assign read_select = phase_one ? write_pointer : lookup_match;

  // ---------------------------------------------------------------- update stage
  logic                 update_valid;
  logic                 update_fill;
  logic [DEPTH-1:0]     update_entry;
  logic [1:0]           update_link;
  logic [COST_BITS-1:0] update_old;
  logic [COST_BITS-1:0] update_sample;
  logic [COST_BITS:0]   difference;
  // The result lies between the old average and the sample, so the step's
  // top bit is not needed for the 16-bit sum.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [COST_BITS:0]   step;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [COST_BITS-1:0] update_new;
  logic                 forward;

  assign difference = {1'b0, update_sample} - {1'b0, update_old};
  assign step       = $signed(difference) >>> 3;
  assign update_new = update_old + step[COST_BITS-1:0];

  // The entry written at this edge is read stale by the next lookup, so the
  // new average is passed straight on when both name the same lane.
  assign forward = update_valid && |(lookup_match & update_entry) && (update_link == head.link);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      update_valid <= 1'b0;
      update_fill  <= 1'b0;
    end else begin
      update_valid <= phase_three || take_hit;
      update_fill  <= phase_three;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_three) begin
      update_entry  <= fill_entry;
      update_link   <= missed.link;
      update_sample <= missed.sample;
      update_old    <= lane(macro_rdata, missed.link);
    end else begin
      update_entry  <= lookup_match;
      update_link   <= head.link;
      update_sample <= head.sample;
      update_old    <= forward ? update_new : lane(read_word, head.link);
    end
  end

  // lane writes
  always_comb begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      lane_data[link*COST_BITS +: COST_BITS] = (update_link == 2'(link))
                                             ? update_new
                                             : fetched_word[link*COST_BITS +: COST_BITS];
    end

    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int link = 0; link < NUM_LINKS; link++) begin
        lane_write[entry*NUM_LINKS + link] = update_valid && update_entry[entry]
                                          && (update_fill || update_link == 2'(link));
      end
    end
  end

  // ---------------------------------------------------------------- miss sequence
  // Lookup at L, victim read at L+1, retag at L+2, macro read of the new flow
  // at edge L+3 and write-back of the victim at edge L+4, fill at L+5. The
  // two macro edges are the two descriptor slots held empty by hold_desc.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      phase_one     <= 1'b0;
      phase_two     <= 1'b0;
      phase_three   <= 1'b0;
      pending       <= 1'b0;
      write_pointer <= DEPTH'(1);
    end else begin
      phase_one   <= take_miss;
      phase_two   <= phase_one;
      phase_three <= phase_two;

      // A miss that follows at the earliest takes over the flag in the cycle
      // in which the previous entry is filled.
      if (phase_one) begin
        pending       <= 1'b1;
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end else if (update_fill) begin
        pending <= 1'b0;
      end
    end
  end

  // missed word
  logic missed_clock;

  mls_clock_gate u_missed_gate (
    .clk         (clk),
    .enable      (take_miss),
    .test_enable (scan_en),
    .gclk        (missed_clock)
  );

  always_ff @(posedge missed_clock) begin
    missed <= head;
  end

  // victim register
  logic                 evict_clock;
  logic [WORD_BITS-1:0] evict_word;
  logic [FLOW_BITS-1:0] evict_tag;
  logic                 evict_used;

  mls_clock_gate u_evict_gate (
    .clk         (clk),
    .enable      (phase_one),
    .test_enable (scan_en),
    .gclk        (evict_clock)
  );

  always_ff @(posedge evict_clock) begin
    evict_word <= read_word;
    evict_tag  <= read_tag;
    evict_used <= read_used;
    fill_entry <= write_pointer;
  end

  // retag
  assign tag_write = write_pointer & {DEPTH{phase_one}};
  assign tag_data  = missed.flow;

  // macro requests
  assign macro_ce    = phase_two || (phase_three && evict_used);
  assign macro_we    = phase_three;
  assign macro_addr  = phase_three ? evict_tag : missed.flow;
  assign macro_wdata = evict_word;

  assign hold_desc = take_miss || phase_one;

  // ---------------------------------------------------------------- queue
  // Two places behind the input register hold the two words that can still
  // arrive after fb_ready falls.
  update_t [1:0] next_queued;
  logic    [1:0] next_valid;

  always_comb begin
    next_queued = queued;
    next_valid  = queued_valid;

    if (consume && queued_valid[0]) begin
      next_queued[0] = queued[1];
      next_valid[0]  = queued_valid[1];
      next_valid[1]  = 1'b0;

      if (word_valid && queued_valid[1]) begin
        next_queued[1] = arriving;
        next_valid[1]  = 1'b1;
      end else if (word_valid) begin
        next_queued[0] = arriving;
        next_valid[0]  = 1'b1;
      end
    end else if (!consume && word_valid) begin
      if (!queued_valid[0]) begin
        next_queued[0] = arriving;
        next_valid[0]  = 1'b1;
      end else begin
        next_queued[1] = arriving;
        next_valid[1]  = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    queued <= next_queued;
  end

  // ready and busy
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      queued_valid <= '0;
      fb_ready     <= 1'b0;
    end else begin
      queued_valid <= next_valid;
      fb_ready     <= running && !(take_miss || phase_one || phase_two) && (next_valid == '0);
    end
  end

  assign busy = head_valid || queued_valid[1] || phase_one || phase_two || phase_three || pending
             || update_valid;

endmodule
