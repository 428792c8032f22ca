// ============================================================================
// mls_slice_select.sv - link choice and decision word, stages S and O
// ============================================================================

module mls_slice_select
  import mls_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           clear,

  // stage A
  input  logic                           a_valid,
  input  logic [NUM_LINKS-1:0]           a_eligible,
  input  logic                           a_critical,
  input  logic [NUM_LINKS*TIME_BITS-1:0] a_predicted,
  input  logic [NUM_LINKS*TIME_BITS-1:0] a_airtime,
  input  logic [FLOW_BITS-1:0]           a_flow,
  input  logic [SEQ_BITS-1:0]            a_seq,
  input  logic [LEN_BITS-1:0]            a_length,
  input  logic [HANDLE_BITS-1:0]         a_handle,

  // stage S
  output logic [NUM_LINKS-1:0]           add_valid,
  output logic [NUM_LINKS*TIME_BITS-1:0] add_time,
  output logic                           dropped,

  // stage O
  output logic                           dec_valid,
  output logic [DEC_BITS-1:0]            dec_data,

  output logic                           busy
);

  logic [NUM_LINKS-1:0][TIME_BITS-1:0] predicted;
  logic [NUM_LINKS-1:0][TIME_BITS-1:0] airtime;

  assign predicted = a_predicted;
  assign airtime   = a_airtime;

  // ---------------------------------------------------------------- ranking
  // Equal predictions rank from link (flow + seq) mod 4 upwards, so that
  // ties of different flows and of consecutive sequence numbers spread over
  // the links instead of all taking the lowest index.
  // beats[i][j]: link i ranks ahead of link j.
  logic [1:0]                          tie_start;
  logic [NUM_LINKS-1:0][1:0]           tie_rank;
  logic [NUM_LINKS-1:0][NUM_LINKS-1:0] beats;

  assign tie_start = a_flow[1:0] + a_seq[1:0];

  always_comb begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      tie_rank[link] = 2'(link) - tie_start;
    end
  end

  always_comb begin
    beats = '0;
    for (int i = 0; i < NUM_LINKS; i++) begin
      for (int j = i + 1; j < NUM_LINKS; j++) begin
        beats[i][j] = {predicted[i], tie_rank[i]} < {predicted[j], tie_rank[j]};
        beats[j][i] = !beats[i][j];
      end
    end
  end

  // best and second
  logic [NUM_LINKS-1:0] best;
  logic [NUM_LINKS-1:0] second;
  logic [2:0]           eligible_count;
  logic                 drop;
  logic                 duplicate;
  logic [NUM_LINKS-1:0] chosen;

  always_comb begin
    eligible_count = '0;

    for (int i = 0; i < NUM_LINKS; i++) begin
      logic [1:0] ahead;

      ahead = '0;
      for (int j = 0; j < NUM_LINKS; j++) begin
        if (j != i && a_eligible[j] && beats[j][i]) begin
          ahead = ahead + 2'd1;
        end
      end

      best[i]        = a_eligible[i] && (ahead == 2'd0);
      second[i]      = a_eligible[i] && (ahead == 2'd1);
      eligible_count = eligible_count + 3'(a_eligible[i]);
    end

    drop      = (eligible_count == '0);
    duplicate = a_critical && (eligible_count >= 3'd2);
    chosen    = (duplicate ? (best | second) : best) & {NUM_LINKS{a_valid}};
  end

  function automatic logic [1:0] encode(input logic [NUM_LINKS-1:0] one_hot);
    logic [1:0] index;

    index = '0;
    for (int link = 0; link < NUM_LINKS; link++) begin
      if (one_hot[link]) begin
        index = index | 2'(link);
      end
    end
    return index;
  endfunction

  // ---------------------------------------------------------------- stage S
  logic                   s_valid;
  logic [1:0]             s_kind;
  logic [1:0]             s_first;
  logic [1:0]             s_second;
  logic [FLOW_BITS-1:0]   s_flow;
  logic [SEQ_BITS-1:0]    s_seq;
  logic [LEN_BITS-1:0]    s_length;
  logic [HANDLE_BITS-1:0] s_handle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid   <= 1'b0;
      add_valid <= '0;
    end else begin
      s_valid   <= a_valid;
      add_valid <= chosen;
    end
  end

  always_ff @(posedge clk) begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      add_time[link*TIME_BITS +: TIME_BITS] <= chosen[link] ? airtime[link] : '0;
    end

    s_kind   <= drop ? KIND_DROP : (duplicate ? KIND_DUP : KIND_SINGLE);
    s_first  <= encode(best);
    s_second <= duplicate ? encode(second) : 2'd0;
    s_flow   <= a_flow;
    s_seq    <= a_seq;
    s_length <= a_length;
    s_handle <= a_handle;
  end

  assign dropped = s_valid && (s_kind == KIND_DROP);

  // ---------------------------------------------------------------- duplicate flags
  // A flag per flow tells that its last decision was a duplicate. A
  // duplicate whose flag is clear restarts the flow's word in the tracker,
  // since the single copies and drops since its last duplicate moved the
  // sequence numbers on unseen. Flags are read and written in stage S, and
  // each group of eight has its own clock gate.
  localparam int GROUP_BITS = 8;
  localparam int GROUPS     = (1 << FLOW_BITS) / GROUP_BITS;

  logic                        wipe;
  logic                        s_duplicate;
  logic                        s_restart;
  logic [(1 << FLOW_BITS)-1:0] last_duplicate;

  assign wipe        = !rst_n || clear;
  assign s_duplicate = (s_kind == KIND_DUP);
  assign s_restart   = s_duplicate && !last_duplicate[s_flow];

  for (genvar group = 0; group < GROUPS; group++) begin : g_flags
    logic                  group_clock;
    logic [GROUP_BITS-1:0] stored;

    mls_clock_gate u_gate (
      .clk         (clk),
      .enable      (wipe || (s_valid && s_flow[FLOW_BITS-1:3] == (FLOW_BITS-3)'(group))),
      .test_enable (scan_en),
      .gclk        (group_clock)
    );

    always_ff @(posedge group_clock) begin
      for (int i = 0; i < GROUP_BITS; i++) begin
        if (wipe) begin
          stored[i] <= 1'b0;
        end else if (s_flow[2:0] == 3'(i)) begin
          stored[i] <= s_duplicate;
        end
      end
    end

    assign last_duplicate[group*GROUP_BITS +: GROUP_BITS] = stored;
  end

  // ---------------------------------------------------------------- stage O
  logic [TIME_BITS-1:0] first_time;
  logic [TIME_BITS-1:0] second_time;

  assign first_time  = add_time[s_first*TIME_BITS +: TIME_BITS];
  assign second_time = (s_kind == KIND_DUP) ? add_time[s_second*TIME_BITS +: TIME_BITS] : '0;

  // zero while idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= s_valid;
    end

    dec_data <= {s_restart, second_time, first_time, s_handle, s_length, s_seq, s_flow, s_second, s_first, s_kind}
              & {DEC_BITS{s_valid}};
  end

  assign busy = s_valid || dec_valid;

endmodule
