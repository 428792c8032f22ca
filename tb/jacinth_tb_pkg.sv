// ============================================================================
// jacinth_tb_pkg.sv - testbench records, prediction and scoreboard
// ============================================================================

package jacinth_tb_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int TIME_MAX     = (1 << 20) - 1;
  localparam int FLOWS        = 1024;
  localparam int TRACK_WIDTH  = 52;
  localparam int COUNT_LAG    = 64;
  localparam int POLICY_RESET = 32'h0000_000F;
  localparam int COST_RESET   = 16'h0800;

  // ---------------------------------------------------------------- outcome kinds
  localparam int OUT_SINGLE = 0;
  localparam int OUT_DUP    = 1;
  localparam int OUT_DROP   = 3;

  // ---------------------------------------------------------------- descriptor fates
  localparam int FATE_OPEN  = 0;
  localparam int FATE_SENT  = 1;
  localparam int FATE_DROP  = 2;
  localparam int FATE_LOST  = 3;

  // ---------------------------------------------------------------- counters
  localparam int COUNT_DROP   = 0;
  localparam int COUNT_LATE   = 1;
  localparam int COUNT_CANCEL = 2;

  // ============================================================================
  // Random numbers
  // ============================================================================

  // A private generator keeps stimuli equal between simulators.
  int unsigned random_state = 32'h1234_5678;

  function automatic void random_seed(int unsigned seed);
    random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0)
      random_state = 1;
    repeat (8)
      void'(random_word());
  endfunction

  function automatic int unsigned random_word();
    int unsigned x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_word() % int'(high - low + 1));
  endfunction

  function automatic bit random_chance(int permille);
    return int'(random_word() % 1000) < permille;
  endfunction

  // ============================================================================
  // Failure reporting
  // ============================================================================

  int    error_count = 0;
  string first_error = "";
  bit    trace_on = 0;

  function automatic void fail(string message);
    if (error_count == 0)
      first_error = message;
    if (error_count < 40)
      $display("ERROR: %s", message);
    error_count++;
  endfunction

  // ============================================================================
  // Word fields
  // ============================================================================

  function automatic int desc_flow(logic [95:0] data);
    return int'(data[7:0]);
  endfunction

  function automatic int desc_seq(logic [95:0] data);
    return int'(data[19:8]);
  endfunction

  function automatic int desc_length(logic [95:0] data);
    return int'(data[33:20]);
  endfunction

  function automatic logic [31:0] desc_handle(logic [95:0] data);
    return data[65:34];
  endfunction

  function automatic logic [95:0] make_desc(int flow, int seq, int length, logic [31:0] handle, logic [29:0] spare);
    logic [95:0] data;
    data = '0;
    data[7:0] = flow[7:0];
    data[19:8] = seq[11:0];
    data[33:20] = length[13:0];
    data[65:34] = handle;
    data[95:66] = spare;
    return data;
  endfunction

  function automatic logic [63:0] make_feedback(int flow, int link, int partner, int seq, bit acked, bit dup, int sample, logic [21:0] spare);
    logic [63:0] data;
    data = '0;
    data[7:0] = flow[7:0];
    data[9:8] = link[1:0];
    data[11:10] = partner[1:0];
    data[23:12] = seq[11:0];
    data[24] = acked;
    data[25] = dup;
    data[41:26] = sample[15:0];
    data[63:42] = spare;
    return data;
  endfunction

  function automatic logic [47:0] make_status(int drained, int edca_be, int edca_bk, int edca_vi, int edca_vo, bit up);
    logic [47:0] data;
    data = '0;
    data[18:0] = drained[18:0];
    data[25:19] = edca_be[6:0];
    data[32:26] = edca_bk[6:0];
    data[39:33] = edca_vi[6:0];
    data[46:40] = edca_vo[6:0];
    data[47] = up;
    return data;
  endfunction

  function automatic logic [103:0] make_copy(int kind, int partner, int flow, int seq, int length, logic [31:0] handle, int airtime);
    logic [103:0] word;
    word = '0;
    word[1:0] = kind[1:0];
    word[3:2] = partner[1:0];
    word[13:4] = flow[9:0];
    word[25:14] = seq[11:0];
    word[39:26] = length[13:0];
    word[71:40] = handle;
    word[91:72] = airtime[19:0];
    return word;
  endfunction

  function automatic logic [103:0] make_cancel(int flow, int seq);
    logic [103:0] word;
    word = '0;
    word[1:0] = 2'd2;
    word[13:4] = flow[9:0];
    word[25:14] = seq[11:0];
    return word;
  endfunction

  // ============================================================================
  // Prediction
  // ============================================================================

  typedef struct {
    int               kind;
    int               first;
    int               second;
    int               air_first;
    int               air_second;
    logic [3:0][19:0] predicted;
    logic [3:0]       eligible;
  } outcome_t;

  function automatic int access_category(int tid);
    case (tid & 7)
      1, 2:    return 1;
      4, 5:    return 2;
      6, 7:    return 3;
      default: return 0;
    endcase
  endfunction

  function automatic int airtime_of(int length, int cost);
    longint product;
    product = (longint'(length) * longint'(cost)) >>> 8;
    if (product > TIME_MAX)
      return TIME_MAX;
    return int'(product);
  endfunction

  // edca holds the delay of the flow's category on each link, in 32 ns units.
  // Equal predictions go to the link that comes first from tie_start on.
  function automatic outcome_t predict(int policy, int length, int cost [4], int backlog [4],
                                       bit up [4], int edca [4], int tie_start);
    outcome_t result;
    int predicted [4];
    int airtime [4];
    int eligible;
    int best;
    int second;
    longint sum;
    eligible = 0;
    for (int l = 0; l < 4; l++) begin
      airtime[l] = airtime_of(length, cost[l]);
      sum = longint'(edca[l]) * 32 + longint'(backlog[l]) + longint'(airtime[l]);
      predicted[l] = (sum > TIME_MAX) ? TIME_MAX : int'(sum);
      result.predicted[l] = predicted[l][19:0];
      result.eligible[l] = policy[l] && up[l];
      if (policy[l] && up[l])
        eligible++;
    end
    result.kind = OUT_DROP;
    result.first = 0;
    result.second = 0;
    result.air_first = 0;
    result.air_second = 0;
    if (eligible == 0)
      return result;
    best = -1;
    for (int step = 0; step < 4; step++) begin
      int l;
      l = (tie_start + step) % 4;
      if (policy[l] && up[l] && (best < 0 || predicted[l] < predicted[best]))
        best = l;
    end
    result.kind = OUT_SINGLE;
    result.first = best;
    result.air_first = airtime[best];
    if (!policy[4] || eligible < 2)
      return result;
    second = -1;
    for (int step = 0; step < 4; step++) begin
      int l;
      l = (tie_start + step) % 4;
      if (l != best && policy[l] && up[l] && (second < 0 || predicted[l] < predicted[second]))
        second = l;
    end
    result.kind = OUT_DUP;
    result.second = second;
    result.air_second = airtime[second];
    return result;
  endfunction

  function automatic int cost_update(int cost, int sample);
    int difference;
    difference = sample - cost;
    return cost + (difference >>> 3);
  endfunction

  function automatic string outcome_text(outcome_t result);
    if (result.kind == OUT_DROP)
      return "drop";
    if (result.kind == OUT_SINGLE)
      return $sformatf("single link %0d air %0d", result.first, result.air_first);
    return $sformatf("dup links %0d/%0d air %0d/%0d", result.first, result.second, result.air_first, result.air_second);
  endfunction

  // ============================================================================
  // Records
  // ============================================================================

  typedef struct {
    int               edge_n;
    int               slice;
    logic [95:0]      data;
    int               fate;
    int               words;
    int               kind;
    int               link_a;
    int               link_b;
    int               air_a;
    int               air_b;
    int               load_edge;
    int               xfer_a;
    int               xfer_b;
    int               drop_allowed;
    int               grant_edge;
    int               left;
    int               done_edge;
    int               leave_edge;
    int               release_edge;
    int               withdrawn;
    bit               partner_lost;
    logic [3:0][19:0] predicted;
    logic [3:0][19:0] backlog_seen;
    logic [3:0]       eligible;
    bit               predicted_known;
    bit               restart;
  } desc_rec_t;

  typedef struct {
    int          edge_n;
    int          slice;
    logic [63:0] data;
  } fb_rec_t;

  typedef struct {
    int          edge_n;
    int          link;
    logic [47:0] data;
  } st_rec_t;

  typedef struct {
    int           edge_n;
    int           link;
    logic [103:0] word;
    int           xfer_edge;
  } load_rec_t;

  typedef struct {
    int          addr_edge;
    int          done_edge;
    int          slice;
    int          flow;
    int          value;
  } write_rec_t;

  typedef struct {
    int          which;
    int          addr_edge;
    int          done_edge;
    int          value;
    bit          clear;
  } count_rec_t;

  typedef struct {
    int          fall_edge;
    int          rise_edge;
  } reset_rec_t;

  typedef struct {
    int          edge_n;
    int          link;
    int          sample;
  } cost_rec_t;

  // A cancel owed to a link, optional where the order of a tracker restart
  // and a queued acknowledgment decides whether it is sent
  typedef struct {
    int          flow;
    int          seq;
    int          edge_n;
    bit          optional;
  } cancel_rec_t;

  // Tracked report in a tracker bank, with the cancel that it queues. A
  // failed copy takes a read of its bank but no cancel-queue place.
  typedef struct {
    int          flow;
    int          seq;
    int          link;
    int          edge_n;
    bit          cancel;
    bit          failed;
    int          load_edge;
  } ack_rec_t;

  // Tracker word of one flow. Bits in maybe may be set or clear, because
  // the tracker may have handled an acknowledgment before or after a
  // restart of the word.
  typedef struct {
    int          base;
    logic [63:0] map;
    logic [63:0] maybe;
  } track_word_t;

  // Tracked report of one flow with the word it met, kept until the
  // tracker has certainly handled it. The outcome is 0 without a cancel, 1
  // with one and 2 with an optional one.
  typedef struct {
    int          slice;
    int          seq;
    int          partner;
    int          edge_n;
    int          handled_by;
    int          epoch;
    track_word_t met;
    int          outcome;
    bit          late;
    bit          failed;
  } track_ack_t;

  // Cancel written into its link's cancel queue
  typedef struct {
    int          edge_n;
    int          link;
    int          flow;
    int          seq;
  } entry_rec_t;

  // Cancel waiting in its link's queue, with the edges at which each bound
  // passed without a load (-1 while it holds)
  typedef struct {
    int          flow;
    int          seq;
    int          entry_edge;
    int          ahead;
    int          free_edges;
    int          bound_edge;
    int          oldest_edge;
    int          oldest_free;
    int          oldest_bound_edge;
  } queued_cancel_t;

  desc_rec_t  descs [$];
  fb_rec_t    fbs [$];
  st_rec_t    sts [$];
  load_rec_t  loads [$];
  write_rec_t policy_writes [$];
  write_rec_t cost_writes [$];
  count_rec_t count_events [$];
  reset_rec_t resets [$];
  entry_rec_t cancel_entries [$];
  int         sweeps [$];

  // One entry per clk_core edge, bit l for link l.
  bit [3:0] edge_ready [$];
  bit [3:0] edge_stop [$];
  bit [3:0] edge_valid [$];
  bit [3:0] edge_xfer [$];

  int fwd_depth = 32;
  // Measurement windows and what each is for
  localparam int WINDOW_FIGURE  = 0;
  localparam int WINDOW_HITS    = 1;
  localparam int WINDOW_POLICY  = 2;
  localparam int WINDOW_LATENCY = 3;
  localparam int WINDOW_HEAVY   = 4;
  localparam int WINDOW_SKEW    = 5;
  localparam int WINDOW_STORM   = 6;
  localparam int WINDOW_PARTNER = 7;
  localparam int WINDOW_STALL   = 8;
  localparam int WINDOWS        = 16;

  int window_starts [$];
  int window_ends [$];
  int window_kinds [$];

  // ---------------------------------------------------------------- recording
  function automatic void record_desc(int edge_n, int slice, logic [95:0] data);
    desc_rec_t rec;
    rec.edge_n = edge_n;
    rec.slice = slice;
    rec.data = data;
    rec.fate = FATE_OPEN;
    rec.words = 0;
    rec.kind = OUT_DROP;
    rec.link_a = -1;
    rec.link_b = -1;
    rec.air_a = 0;
    rec.air_b = 0;
    rec.load_edge = -1;
    rec.xfer_a = -1;
    rec.xfer_b = -1;
    rec.drop_allowed = 0;
    rec.grant_edge = -1;
    rec.left = 0;
    rec.done_edge = -1;
    rec.leave_edge = -1;
    rec.release_edge = -1;
    rec.withdrawn = -1;
    rec.partner_lost = 0;
    rec.predicted = '0;
    rec.backlog_seen = '0;
    rec.eligible = '0;
    rec.predicted_known = 0;
    rec.restart = 0;
    descs.push_back(rec);
    if (trace_on)
      $display("TRACE %0d D %0d %h", edge_n, slice, data);
  endfunction

  function automatic void record_fb(int edge_n, int slice, logic [63:0] data);
    fb_rec_t rec;
    rec.edge_n = edge_n;
    rec.slice = slice;
    rec.data = data;
    fbs.push_back(rec);
    if (trace_on)
      $display("TRACE %0d F %0d %h", edge_n, slice, data);
  endfunction

  function automatic void record_status(int edge_n, int link, logic [47:0] data);
    st_rec_t rec;
    rec.edge_n = edge_n;
    rec.link = link;
    rec.data = data;
    sts.push_back(rec);
    if (trace_on)
      $display("TRACE %0d S %0d %h", edge_n, link, data);
  endfunction

  function automatic void record_load(int edge_n, int link, logic [103:0] word);
    load_rec_t rec;
    rec.edge_n = edge_n;
    rec.link = link;
    rec.word = word;
    rec.xfer_edge = -1;
    loads.push_back(rec);
    if (trace_on)
      $display("TRACE %0d L %0d %h", edge_n, link, word);
  endfunction

  function automatic void record_edge(int edge_n, bit [3:0] ready, bit [3:0] stop, bit [3:0] valid, bit [3:0] xfer);
    if (trace_on && (edge_n == 0 || ready != edge_ready[edge_n - 1] || stop != edge_stop[edge_n - 1]
                     || valid != edge_valid[edge_n - 1] || xfer != 0))
      $display("TRACE %0d E %h %h %h %h", edge_n, ready, stop, valid, xfer);
    edge_ready.push_back(ready);
    edge_stop.push_back(stop);
    edge_valid.push_back(valid);
    edge_xfer.push_back(xfer);
  endfunction

  function automatic void record_policy_write(int addr_edge, int done_edge, int slice, int flow, int value);
    write_rec_t rec;
    rec.addr_edge = addr_edge;
    rec.done_edge = done_edge;
    rec.slice = slice;
    rec.flow = flow;
    rec.value = value;
    policy_writes.push_back(rec);
    if (trace_on)
      $display("TRACE %0d W %0d %0d %0d %h", done_edge, slice, flow, addr_edge, value);
  endfunction

  // Policy reads take a descriptor slot as writes do, so they are kept for the throughput figure.
  function automatic void record_policy_read(int addr_edge, int done_edge, int slice, int flow);
    write_rec_t rec;
    rec.addr_edge = addr_edge;
    rec.done_edge = done_edge;
    rec.slice = slice;
    rec.flow = flow;
    rec.value = -1;
    policy_writes.push_back(rec);
    if (trace_on)
      $display("TRACE %0d Y %0d %0d %0d", done_edge, slice, flow, addr_edge);
  endfunction

  function automatic void record_cost_write(int addr_edge, int done_edge, int value);
    write_rec_t rec;
    rec.addr_edge = addr_edge;
    rec.done_edge = done_edge;
    rec.slice = 0;
    rec.flow = 0;
    rec.value = value;
    cost_writes.push_back(rec);
    if (trace_on)
      $display("TRACE %0d I %0d %h", done_edge, addr_edge, value);
  endfunction

  function automatic void record_count(int which, int addr_edge, int done_edge, int value, bit clear);
    count_rec_t rec;
    rec.which = which;
    rec.addr_edge = addr_edge;
    rec.done_edge = done_edge;
    rec.value = value;
    rec.clear = clear;
    count_events.push_back(rec);
    if (trace_on)
      $display("TRACE %0d K %0d %0d %0d %0d", done_edge, which, addr_edge, clear, value);
  endfunction

  function automatic void record_reset(int fall_edge, int rise_edge);
    reset_rec_t rec;
    rec.fall_edge = fall_edge;
    rec.rise_edge = rise_edge;
    resets.push_back(rec);
    if (trace_on)
      $display("TRACE %0d R %0d", rise_edge, fall_edge);
  endfunction

  // The queue word holds the flow in [21:12] and the sequence number in
  // [11:0], the fields of the cancel word.
  function automatic void record_cancel_entry(int edge_n, int link, logic [21:0] data);
    entry_rec_t rec;
    rec.edge_n = edge_n;
    rec.link = link;
    rec.flow = int'(data[21:12]);
    rec.seq = int'(data[11:0]);
    cancel_entries.push_back(rec);
  endfunction

  function automatic void record_sweep(int edge_n);
    sweeps.push_back(edge_n);
    if (trace_on)
      $display("TRACE %0d B", edge_n);
  endfunction

  function automatic void record_window(int start_edge, int end_edge, int kind);
    if (window_starts.size() >= WINDOWS) begin
      fail("too many measurement windows");
      return;
    end
    window_starts.push_back(start_edge);
    window_ends.push_back(end_edge);
    window_kinds.push_back(kind);
    if (trace_on)
      $display("TRACE %0d G %0d %0d", end_edge, start_edge, kind);
  endfunction

  function automatic void record_fwd_depth(int depth);
    fwd_depth = depth;
    if (trace_on)
      $display("TRACE 0 P %0d", depth);
  endfunction

  // ============================================================================
  // Scoreboard
  // ============================================================================

  // Results of the replay
  int result_throughput [WINDOWS];
  int result_latency = 0;
  int result_uncontended = 0;
  int result_accepted [WINDOWS][4];
  int result_misses [WINDOWS][4];
  int result_slots [WINDOWS][4];
  int result_checked = 0;
  int result_backlog [4];

  // Link-cycles of each window at the crossbar, by what the link did
  localparam int LINK_COPY    = 0;
  localparam int LINK_CANCEL  = 1;
  localparam int LINK_CLOSED  = 2;
  localparam int LINK_UNASKED = 3;
  localparam int LINK_BEYOND  = 4;
  localparam int LINK_CLASSES = 5;

  int class_link [WINDOWS][4][LINK_CLASSES];
  int class_asked [WINDOWS][5];

  // Crossbar sizes
  localparam int BUFFER_DEPTH    = 12;
  localparam int LOOKAHEAD_DEPTH = 4;
  localparam int LOAD_LAG        = 10;
  localparam int CANCEL_DEPTH    = 4;
  localparam int ENTRY_LAG       = 4;
  localparam int OLDEST_WAIT     = 2;

  // Tracker timing: earliest issue after the acknowledgment's transfer,
  // issue to queue entry, three banks ahead in a link's round robin, and
  // two edges between the issues of one bank
  localparam int ISSUE_LAG       = 1;
  localparam int CANCEL_PIPE     = 3;
  localparam int CANCEL_SLACK    = 3;
  localparam int ACK_SPACING     = 2;

  // The white-box build sees each cancel enter its queue inside the tracker
`ifdef CANCEL_ENTRY_PROBE
  localparam bit ENTRY_PROBE     = 1;
`else
  localparam bit ENTRY_PROBE     = 0;
`endif

  // Model state
  int          model_backlog [4];
  bit          model_backlog_known;
  logic [3:0][19:0] model_backlogs [$];
  longint      model_picks [$][$];
  int          unseen_airs [int][$];
  int          withdraw_edge [int];
  int          model_release [4][$];
  int          model_epoch;
  bit          model_up [4];
  int          model_edca [4][4];
  int          model_cost [FLOWS][4];
  cost_rec_t   model_cost_pending [FLOWS][$];
  int          model_policy [FLOWS];
  int          model_init_cost;
  track_word_t model_word [FLOWS];
  bit          model_marked [FLOWS];
  bit          model_unknown [FLOWS];
  track_ack_t  track_acks [FLOWS][$];
  int          track_restarts [FLOWS];
  int          restart_holds [$];
  int          restart_hold_slices [$];
  cancel_rec_t model_expected [4][4][$];
  int          model_buffer [4][$];
  int          model_last [4];
  int          model_link_turn [4];
  int          model_window [4][$];
  ack_rec_t    model_acks [4][$];
  int          model_ack_next [4];
  cancel_rec_t model_entering [4][$];
  cancel_rec_t model_queued [4][$];
  int          model_oldest_from [4];
  int          model_free_edges [4];
  queued_cancel_t model_queue [4][$];
  int          result_ambiguous = 0;
  int          result_alternatives = 1;
  int          result_withdrawn = 0;
  int          result_cancel_waits = 0;
  int          result_cancels_entered = 0;
  int          result_cancel_longest = 0;
  int          result_cancel_longest_bound = 0;
  int          result_cancels_loaded = 0;
  int          result_cancel_margin = 0;
  int          count_edges [4][$];
  int          count_maybe [4][$];
  int          count_clear_start [4];
  int          count_clear_end [4];

  int          handle_index [longint];
  int          dup_loads [longint][$];

  function automatic longint copy_key(int flow, int seq, int link);
    return (longint'(flow) << 16) | (longint'(seq) << 2) | longint'(link);
  endfunction

  function automatic void model_sweep_macros(int cost);
    for (int g = 0; g < FLOWS; g++) begin
      for (int l = 0; l < 4; l++)
        model_cost[g][l] = cost;
      model_cost_pending[g].delete();
      model_policy[g] = POLICY_RESET;
      model_word[g].base = 0;
      model_word[g].map = '0;
      model_word[g].maybe = '0;
      model_marked[g] = 0;
      model_unknown[g] = 0;
      track_acks[g].delete();
    end
    for (int k = 0; k < 4; k++)
      model_window[k].delete();
  endfunction

  function automatic void model_reset(int edge_n);
    longint empty_picks [$];
    for (int l = 0; l < 4; l++) begin
      model_backlog[l] = 0;
      model_up[l] = 0;
      for (int a = 0; a < 4; a++)
        model_edca[l][a] = 0;
      model_link_turn[l] = 1;
      model_last[l] = 3;
      model_queued[l].delete();
      model_entering[l].delete();
      model_oldest_from[l] = -1;
      model_free_edges[l] = 0;
      cancels_not_loaded(l, edge_n, "the core reset");
      model_queue[l].delete();
    end
    model_backlog_known = 1;
    model_backlogs.delete();
    model_backlogs.push_back('0);
    model_picks.delete();
    model_picks.push_back(empty_picks);
    model_epoch = edge_n;
    model_init_cost = COST_RESET;
    model_sweep_macros(COST_RESET);
    for (int k = 0; k < 4; k++) begin
      for (int l = 0; l < 4; l++)
        model_expected[k][l].delete();
      foreach (model_buffer[k][i]) begin
        int index;
        index = model_buffer[k][i];
        if (descs[index].left == 0)
          continue;
        if (descs[index].words == 0)
          descs[index].fate = FATE_LOST;
        else
          descs[index].partner_lost = 1;
      end
      model_buffer[k].delete();
      model_acks[k].delete();
      model_ack_next[k] = edge_n;
      model_release[k].delete();
    end
    for (int c = 0; c < 3; c++) begin
      count_edges[c].delete();
      count_maybe[c].delete();
      count_clear_start[c] = edge_n;
      count_clear_end[c] = edge_n;
    end
  endfunction

  // ---------------------------------------------------------------- counters
  function automatic void count_event(int which, int edge_n);
    count_edges[which].push_back(edge_n);
  endfunction

  function automatic void check_count(count_rec_t rec);
    int low;
    int high;
    string name;
    name = (rec.which == COUNT_DROP) ? "DROP_COUNT" : (rec.which == COUNT_LATE) ? "LATE_COUNT" : "CANCEL_COUNT";
    if (rec.clear) begin
      count_clear_start[rec.which] = rec.addr_edge;
      count_clear_end[rec.which] = rec.done_edge;
      return;
    end
    low = 0;
    high = 0;
    for (int i = 0; i < count_edges[rec.which].size(); i++) begin
      int e;
      e = count_edges[rec.which][i];
      if (e > count_clear_end[rec.which] && e <= rec.addr_edge - COUNT_LAG)
        low++;
      if (e >= count_clear_start[rec.which] && e <= rec.done_edge)
        high++;
    end
    foreach (count_maybe[rec.which][i])
      if (count_maybe[rec.which][i] >= count_clear_start[rec.which] && count_maybe[rec.which][i] <= rec.done_edge)
        high++;
    result_checked++;
    if (rec.value < low || rec.value > high)
      fail($sformatf("%s read %0d at edge %0d, expected %0d to %0d", name, rec.value, rec.done_edge, low, high));
  endfunction

  // ---------------------------------------------------------------- forwarding window
  function automatic bit window_access(int slice, int flow);
    for (int i = 0; i < model_window[slice].size(); i++)
      if (model_window[slice][i] == flow)
        return 1;
    model_window[slice].push_back(flow);
    if (model_window[slice].size() > fwd_depth)
      void'(model_window[slice].pop_front());
    return 0;
  endfunction

  // ---------------------------------------------------------------- duplicate tracking
  // Latest edge at which a decision that entered the top at d + 9 has
  // restarted its flow's word
  localparam int ENTER_LAG       = 9;
  localparam int RESTART_SLACK   = 2;

  int result_track_restarts = 0;
  int result_track_open = 0;
  int result_track_unknown = 0;

  // One tracked report against a word: 0 without a cancel, 1 with one, 2
  // with a cancel that depends on an open bit. A failed copy moves the
  // window ahead like an acknowledgment but sets no bit, and gives neither
  // a cancel nor a late count.
  function automatic int track_step(inout track_word_t word, input int seq, input bit failed, output bit late);
    int offset;
    int shift;
    late = 0;
    offset = (seq - word.base) & 4095;
    if (offset < TRACK_WIDTH) begin
      if (failed || word.map[offset])
        return 0;
      word.map[offset] = 1'b1;
      if (word.maybe[offset]) begin
        word.maybe[offset] = 1'b0;
        return 2;
      end
      return 1;
    end
    if (offset < 2048) begin
      shift = offset - (TRACK_WIDTH - 1);
      word.map = (shift >= 64) ? 64'd0 : (word.map >> shift);
      word.maybe = (shift >= 64) ? 64'd0 : (word.maybe >> shift);
      word.map[63:TRACK_WIDTH] = '0;
      word.maybe[63:TRACK_WIDTH] = '0;
      word.base = (seq - (TRACK_WIDTH - 1)) & 4095;
      if (failed)
        return 0;
      word.map[TRACK_WIDTH - 1] = 1'b1;
      return 1;
    end
    if (failed)
      return 0;
    late = 1;
    return 1;
  endfunction

  function automatic void track_feedback(fb_rec_t rec);
    int g;
    int seq;
    int partner;
    int outcome;
    bit late;
    bit failed;
    cancel_rec_t cancel;
    ack_rec_t ack;
    track_ack_t step;
    if (!rec.data[25])
      return;
    g = rec.slice * 256 + int'(rec.data[7:0]);
    seq = int'(rec.data[23:12]);
    partner = int'(rec.data[11:10]);
    failed = !rec.data[24];
    step.slice = rec.slice;
    step.seq = seq;
    step.partner = partner;
    step.edge_n = rec.edge_n;
    step.handled_by = -1;
    step.epoch = track_restarts[g];
    step.met = model_word[g];
    step.failed = failed;
    if (model_unknown[g]) begin
      outcome = failed ? 0 : 2;
      late = 0;
      if (!failed)
        count_maybe[COUNT_LATE].push_back(rec.edge_n);
    end
    else
      outcome = track_step(model_word[g], seq, failed, late);
    if (late)
      count_event(COUNT_LATE, rec.edge_n);
    if (outcome != 0) begin
      cancel.flow = g;
      cancel.seq = seq;
      cancel.edge_n = rec.edge_n;
      cancel.optional = (outcome == 2);
      model_expected[rec.slice][partner].push_back(cancel);
    end
    ack.flow = g;
    ack.seq = seq;
    ack.link = partner;
    ack.edge_n = rec.edge_n;
    ack.cancel = (outcome == 1);
    ack.failed = failed;
    ack.load_edge = -1;
    model_acks[rec.slice].push_back(ack);
    step.outcome = outcome;
    step.late = late;
    while (track_acks[g].size() > 0 && track_acks[g][0].handled_by >= 0 && track_acks[g][0].handled_by < rec.edge_n - 2)
      void'(track_acks[g].pop_front());
    track_acks[g].push_back(step);
  endfunction

  // The tracker has handled an acknowledgment by the given edge
  function automatic void track_handled(ack_rec_t ack, int edge_n);
    foreach (track_acks[ack.flow][i])
      if (track_acks[ack.flow][i].edge_n == ack.edge_n && track_acks[ack.flow][i].seq == ack.seq
          && track_acks[ack.flow][i].handled_by < 0) begin
        track_acks[ack.flow][i].handled_by = edge_n;
        break;
      end
  endfunction

  // A cancel that was owed becomes optional
  function automatic void cancel_now_optional(int g, track_ack_t step);
    foreach (model_expected[step.slice][step.partner][i])
      if (model_expected[step.slice][step.partner][i].flow == g && model_expected[step.slice][step.partner][i].seq == step.seq
          && model_expected[step.slice][step.partner][i].edge_n == step.edge_n) begin
        model_expected[step.slice][step.partner][i].optional = 1;
        break;
      end
    foreach (model_acks[step.slice][i])
      if (model_acks[step.slice][i].flow == g && model_acks[step.slice][i].seq == step.seq
          && model_acks[step.slice][i].edge_n == step.edge_n) begin
        model_acks[step.slice][i].cancel = 0;
        break;
      end
    foreach (model_entering[step.partner][i])
      if (model_entering[step.partner][i].flow == g && model_entering[step.partner][i].seq == step.seq) begin
        model_entering[step.partner].delete(i);
        break;
      end
    foreach (model_queued[step.partner][i])
      if (model_queued[step.partner][i].flow == g && model_queued[step.partner][i].seq == step.seq) begin
        model_queued[step.partner].delete(i);
        break;
      end
  endfunction

  // An optional cancel in acknowledgment order among those owed
  function automatic void cancel_add_optional(int g, track_ack_t step);
    cancel_rec_t cancel;
    int position;
    cancel.flow = g;
    cancel.seq = step.seq;
    cancel.edge_n = step.edge_n;
    cancel.optional = 1;
    position = model_expected[step.slice][step.partner].size();
    for (int i = model_expected[step.slice][step.partner].size() - 1; i >= 0; i--)
      if (model_expected[step.slice][step.partner][i].edge_n > step.edge_n)
        position = i;
    model_expected[step.slice][step.partner].insert(position, cancel);
  endfunction

  // A late acknowledgment that was certain becomes optional
  function automatic void late_now_optional(int edge_n);
    for (int i = count_edges[COUNT_LATE].size() - 1; i >= 0; i--)
      if (count_edges[COUNT_LATE][i] == edge_n) begin
        count_edges[COUNT_LATE].delete(i);
        break;
      end
    count_maybe[COUNT_LATE].push_back(edge_n);
  endfunction

  // Every place of the restart among the acknowledgments that the tracker
  // may not yet have handled. The word keeps the bits that all orders
  // give, the outcomes that some orders give become optional, and a base
  // that the orders do not agree on leaves the word unknown until its
  // next restart.
  function automatic void track_orders(int g, track_word_t fresh, int e);
    int m;
    bit all_cancel [$];
    bit any_cancel [$];
    bit all_late [$];
    bit any_late [$];
    track_word_t merged;
    logic [63:0] certain;
    logic [63:0] possible;
    bit agreed;
    m = track_acks[g].size();
    for (int i = 0; i < m; i++) begin
      all_cancel.push_back(1);
      any_cancel.push_back(0);
      all_late.push_back(1);
      any_late.push_back(0);
    end
    agreed = 1;
    certain = '1;
    possible = '0;
    for (int j = 0; j <= m; j++) begin
      track_word_t word;
      word = track_acks[g][0].met;
      for (int i = 0; i < m; i++) begin
        int outcome;
        bit late;
        if (i == j)
          word = fresh;
        outcome = track_step(word, track_acks[g][i].seq, track_acks[g][i].failed, late);
        all_cancel[i] = all_cancel[i] && outcome == 1;
        any_cancel[i] = any_cancel[i] || outcome != 0;
        all_late[i] = all_late[i] && late;
        any_late[i] = any_late[i] || late;
      end
      if (j == m)
        word = fresh;
      if (j == 0)
        merged = word;
      else if (word.base != merged.base)
        agreed = 0;
      certain = certain & word.map & ~word.maybe;
      possible = possible | word.map | word.maybe;
    end

    for (int i = 0; i < m; i++) begin
      int outcome;
      outcome = all_cancel[i] ? 1 : any_cancel[i] ? 2 : 0;
      if (track_acks[g][i].outcome == 1 && outcome == 2)
        cancel_now_optional(g, track_acks[g][i]);
      if (track_acks[g][i].outcome == 0 && outcome == 2)
        cancel_add_optional(g, track_acks[g][i]);
      if (track_acks[g][i].late && !all_late[i])
        late_now_optional(track_acks[g][i].edge_n);
      if (!track_acks[g][i].late && any_late[i])
        count_maybe[COUNT_LATE].push_back(track_acks[g][i].edge_n);
      track_acks[g][i].outcome = outcome;
      track_acks[g][i].late = all_late[i];
    end

    if (agreed) begin
      model_word[g].base = merged.base;
      model_word[g].map = certain;
      model_word[g].maybe = possible & ~certain;
    end
    else begin
      model_unknown[g] = 1;
      result_track_unknown++;
      $display("scoreboard: tracker word of slice %0d flow %0d restarted by edge %0d with acknowledgments ahead of the restart still queued, not followed until its next restart",
               g >> 8, g & 255, e);
    end
  endfunction

  // A duplicate of an unmarked flow restarts its word between the edge at
  // which its decision enters the top and two edges later. Acknowledgments
  // that the tracker may not have handled by the first of those edges may
  // come on either side of the restart.
  function automatic void track_restart(int g, int seq, int earliest, int e);
    track_word_t fresh;
    bit mixed;
    fresh.base = (seq - (TRACK_WIDTH - 1)) & 4095;
    fresh.map = '0;
    fresh.maybe = '0;
    while (track_acks[g].size() > 0 && track_acks[g][0].handled_by >= 0 && track_acks[g][0].handled_by < earliest)
      void'(track_acks[g].pop_front());
    mixed = model_unknown[g];
    foreach (track_acks[g][i])
      if (track_acks[g][i].epoch != track_restarts[g])
        mixed = 1;
    result_track_restarts++;
    if (track_acks[g].size() > 0)
      result_track_open++;
    if (track_acks[g].size() == 0) begin
      model_word[g] = fresh;
      model_unknown[g] = 0;
    end
    else if (!mixed)
      track_orders(g, fresh, e);
    else begin
      foreach (track_acks[g][i]) begin
        if (track_acks[g][i].failed)
          continue;
        if (track_acks[g][i].outcome == 1)
          cancel_now_optional(g, track_acks[g][i]);
        if (track_acks[g][i].outcome == 0)
          cancel_add_optional(g, track_acks[g][i]);
        if (track_acks[g][i].late)
          late_now_optional(track_acks[g][i].edge_n);
        else
          count_maybe[COUNT_LATE].push_back(track_acks[g][i].edge_n);
        track_acks[g][i].outcome = 2;
        track_acks[g][i].late = 0;
      end
      if (!model_unknown[g]) begin
        result_track_unknown++;
        $display("scoreboard: tracker word of slice %0d flow %0d restarted by edge %0d while acknowledgments of an earlier restart could still be queued, not followed until its next restart",
                 g >> 8, g & 255, e);
      end
      model_unknown[g] = 1;
    end
    track_restarts[g]++;
  endfunction

  // Each slice marks a flow with a duplicate decision and unmarks it with
  // any other, a single copy or a drop. A duplicate of an unmarked flow
  // holds its bank's turn at the cancel queues at d + 9 and d + 10.
  function automatic void track_mark(int index);
    int g;
    g = descs[index].slice * 256 + desc_flow(descs[index].data);
    if (descs[index].fate == FATE_DROP)
      model_marked[g] = 0;
    if (descs[index].fate != FATE_SENT)
      return;
    if (descs[index].kind == OUT_SINGLE)
      model_marked[g] = 0;
    else if (descs[index].kind == OUT_DUP) begin
      if (!model_marked[g]) begin
        descs[index].restart = 1;
        restart_holds.push_back(descs[index].edge_n + ENTER_LAG);
        restart_hold_slices.push_back(descs[index].slice);
      end
      model_marked[g] = 1;
    end
  endfunction

  // Two edges for each restart whose hold lies between from and to, where
  // to grows by the edges that the restarts themselves add. A slice of -1
  // counts the restarts of every bank.
  function automatic int restart_slack(int from, int to, int slice);
    int slack;
    int count;
    slack = 0;
    forever begin
      count = 0;
      foreach (restart_holds[i])
        if (restart_holds[i] + 1 >= from && restart_holds[i] <= to + slack
            && (slice < 0 || restart_hold_slices[i] == slice))
          count++;
      if (2 * count == slack)
        return slack;
      slack = 2 * count;
    end
  endfunction

  // Cancels still owed to a link, optional ones aside
  function automatic int cancels_owed(int k, int l, output cancel_rec_t oldest);
    int owed;
    owed = 0;
    oldest.flow = -1;
    oldest.seq = -1;
    oldest.edge_n = -1;
    oldest.optional = 0;
    foreach (model_expected[k][l][i])
      if (!model_expected[k][l][i].optional) begin
        if (owed == 0)
          oldest = model_expected[k][l][i];
        owed++;
      end
    return owed;
  endfunction

  // ---------------------------------------------------------------- candidate outcomes
  function automatic bit outcome_matches(outcome_t want, desc_rec_t rec);
    if (want.kind == OUT_DROP)
      return rec.words == 0;
    if (want.kind == OUT_SINGLE)
      return rec.kind == OUT_SINGLE && rec.link_a == want.first && rec.air_a == want.air_first;
    if (rec.kind != OUT_DUP)
      return 0;

    // A withdrawn copy shows only its link, named as the partner
    if (rec.words == 1) begin
      if (rec.link_a == want.first && rec.air_a == want.air_first && rec.link_b == want.second)
        return 1;
      return rec.link_a == want.second && rec.air_a == want.air_second && rec.link_b == want.first;
    end
    if (rec.link_a == want.first && rec.air_a == want.air_first && rec.link_b == want.second && rec.air_b == want.air_second)
      return 1;
    return rec.link_b == want.first && rec.air_b == want.air_first && rec.link_a == want.second && rec.air_a == want.air_second;
  endfunction

  // The descriptor's outcome must be one of those that the allowed policy
  // words and cost prefixes give.
  function automatic void check_decision(int index, int inflight_flow, int inflight_value);
    desc_rec_t rec;
    int g;
    int length;
    int policies [2];
    int policy_count;
    int cost [4];
    int ac;
    int edca [4];
    bit up [4];
    int backlog [4];
    int pending_use;
    outcome_t want;
    outcome_t kept;
    bit matched;
    bit drop_seen;
    string allowed;
    bit alive [$];
    int first_alive;
    rec = descs[index];
    first_alive = -1;
    g = rec.slice * 256 + desc_flow(rec.data);
    length = desc_length(rec.data);

    // Fold updates that every later descriptor sees
    while (model_cost_pending[g].size() > 0 && model_cost_pending[g][0].edge_n <= rec.edge_n - 12) begin
      cost_rec_t update;
      update = model_cost_pending[g].pop_front();
      model_cost[g][update.link] = cost_update(model_cost[g][update.link], update.sample);
    end
    pending_use = 0;
    for (int i = 0; i < model_cost_pending[g].size(); i++)
      if (model_cost_pending[g][i].edge_n <= rec.edge_n - 2)
        pending_use = i + 1;

    policies[0] = model_policy[g];
    policy_count = 1;
    if (inflight_flow == g && inflight_value != model_policy[g]) begin
      policies[1] = inflight_value;
      policy_count = 2;
    end

    for (int l = 0; l < 4; l++)
      up[l] = model_up[l];

    // Every backlog that the unsent copies allow, each kept while some
    // decision matches it
    matched = 0;
    drop_seen = 0;
    allowed = "";
    unseen_airs.delete(index);
    for (int a = 0; a < model_backlogs.size(); a++) begin
     alive.push_back(0);
     for (int l = 0; l < 4; l++)
       backlog[l] = int'(model_backlogs[a][l]);
     for (int p = 0; p < policy_count; p++) begin
      ac = access_category((policies[p] >> 8) & 15);
      for (int l = 0; l < 4; l++)
        edca[l] = model_edca[l][ac];
      for (int l = 0; l < 4; l++)
        cost[l] = model_cost[g][l];
      for (int n = 0; n <= pending_use; n++) begin
        if (n > 0)
          cost[model_cost_pending[g][n - 1].link] = cost_update(cost[model_cost_pending[g][n - 1].link],
                                                               model_cost_pending[g][n - 1].sample);
        want = predict(policies[p], length, cost, backlog, up, edca, (desc_flow(rec.data) + desc_seq(rec.data)) % 4);
        if (want.kind == OUT_DROP)
          drop_seen = 1;
        if (outcome_matches(want, rec)) begin
          int air;
          bit known;
          air = (want.first == rec.link_b) ? want.air_first : want.air_second;
          known = 0;
          if (unseen_airs.exists(index))
            foreach (unseen_airs[index][i])
              if (unseen_airs[index][i] == air)
                known = 1;
          if (!known)
            unseen_airs[index].push_back(air);
          if (!matched) begin
            kept = want;
            first_alive = a;
          end
          matched = 1;
          alive[a] = 1;
        end
        if (a == 0 && allowed.len() < 200)
          allowed = {allowed, (allowed.len() > 0) ? "; " : "", outcome_text(want)};
      end
     end
    end
    descs[index].drop_allowed = drop_seen;
    if (first_alive >= 0)
      for (int l = 0; l < 4; l++)
        backlog[l] = int'(model_backlogs[first_alive][l]);

    // Prediction behind the decision, or the last candidate when none matched
    if (!matched)
      kept = want;
    descs[index].predicted = kept.predicted;
    descs[index].eligible = kept.eligible;
    for (int l = 0; l < 4; l++)
      descs[index].backlog_seen[l] = backlog[l][19:0];
    descs[index].predicted_known = model_backlog_known;

    // A descriptor without output that could not drop is lost to a reset,
    // or reported at the end. Until the reset its decision holds a place in
    // the buffer, with the links that the model gives it.
    if (rec.words == 0) begin
      descs[index].fate = drop_seen ? FATE_DROP : FATE_LOST;
      if (!drop_seen && kept.kind != OUT_DROP) begin
        descs[index].kind = kept.kind;
        descs[index].link_a = kept.first;
        descs[index].link_b = (kept.kind == OUT_DUP) ? kept.second : -1;
      end
      return;
    end
    descs[index].fate = FATE_SENT;

    // The copy that never left still counts in its link's backlog, with
    // each airtime that a matching outcome gives it
    if (rec.kind == OUT_DUP && rec.words == 1 && unseen_airs.exists(index)) begin
      descs[index].air_b = unseen_airs[index][0];
      if (unseen_airs[index].size() > 1)
        result_ambiguous++;
    end
    if (!model_backlog_known)
      return;
    if (matched)
      for (int a = model_backlogs.size() - 1; a >= 0; a--)
        if (!alive[a]) begin
          model_backlogs.delete(a);
          model_picks.delete(a);
        end
    result_checked++;
    if (!matched)
      fail($sformatf("decision of slice %0d flow %0d seq %0d accepted at %0d: seen %s, allowed %s",
                     rec.slice, desc_flow(rec.data), desc_seq(rec.data), rec.edge_n,
                     (rec.kind == OUT_SINGLE) ? $sformatf("single link %0d air %0d", rec.link_a, rec.air_a)
                                              : $sformatf("dup links %0d/%0d air %0d/%0d", rec.link_a, rec.link_b, rec.air_a, rec.air_b),
                     allowed));
  endfunction

  // ---------------------------------------------------------------- preparation
  function automatic void match_loads();
    int pending [4];
    for (int l = 0; l < 4; l++)
      pending[l] = -1;
    handle_index.delete();
    dup_loads.delete();
    foreach (descs[i])
      handle_index[(longint'(descs[i].slice) << 32) | longint'(descs[i].data[65:34])] = i;

    // Transfer edge of each loaded word
    for (int i = 0; i < loads.size(); i++) begin
      int l;
      l = loads[i].link;
      for (int e = loads[i].edge_n + 1; e < edge_xfer.size(); e++)
        if (edge_xfer[e][l]) begin
          loads[i].xfer_edge = e;
          break;
        end
    end

    // Copies to their descriptors
    foreach (loads[i]) begin
      logic [103:0] word;
      int kind;
      int g;
      int slice;
      longint key;
      int index;
      word = loads[i].word;
      kind = int'(word[1:0]);
      g = int'(word[13:4]);
      slice = g >> 8;
      if (word[103:92] != 0)
        fail($sformatf("output word on link %0d at edge %0d has reserved bits set: %h", loads[i].link, loads[i].edge_n, word));
      if (kind == 2) begin
        if (word[3:2] != 0 || word[91:26] != 0)
          fail($sformatf("cancel on link %0d at edge %0d has copy fields set: %h", loads[i].link, loads[i].edge_n, word));
        continue;
      end
      if (kind == 3) begin
        fail($sformatf("output word of kind 3 on link %0d at edge %0d", loads[i].link, loads[i].edge_n));
        continue;
      end
      key = (longint'(slice) << 32) | longint'(word[71:40]);
      if (!handle_index.exists(key)) begin
        fail($sformatf("copy on link %0d at edge %0d names no accepted descriptor: %h", loads[i].link, loads[i].edge_n, word));
        continue;
      end
      index = handle_index[key];
      if (int'(word[11:4]) != desc_flow(descs[index].data) || int'(word[25:14]) != desc_seq(descs[index].data)
          || int'(word[39:26]) != desc_length(descs[index].data))
        fail($sformatf("copy on link %0d at edge %0d does not carry its descriptor's fields: %h", loads[i].link, loads[i].edge_n, word));
      if (kind == 0 && word[3:2] != 0)
        fail($sformatf("single copy on link %0d at edge %0d names a partner", loads[i].link, loads[i].edge_n));
      descs[index].words++;
      if (descs[index].words == 1) begin
        descs[index].kind = kind;
        descs[index].link_a = loads[i].link;
        descs[index].air_a = int'(word[91:72]);
        descs[index].load_edge = loads[i].edge_n;
        descs[index].xfer_a = loads[i].xfer_edge;
        descs[index].grant_edge = loads[i].edge_n;
        if (kind == 0)
          continue;
        descs[index].link_b = int'(word[3:2]);
        descs[index].air_b = -1;
      end
      else if (descs[index].words == 2) begin
        descs[index].link_b = loads[i].link;
        descs[index].air_b = int'(word[91:72]);
        descs[index].xfer_b = loads[i].xfer_edge;
        if (kind != 1 || descs[index].kind != 1)
          fail($sformatf("descriptor accepted at %0d sent twice", descs[index].edge_n));
        if (int'(word[3:2]) != descs[index].link_a)
          fail($sformatf("duplicate copy on link %0d at edge %0d names partner %0d, not %0d",
                         loads[i].link, loads[i].edge_n, int'(word[3:2]), descs[index].link_a));
      end
      else
        fail($sformatf("descriptor accepted at %0d sent more than twice", descs[index].edge_n));
      if (kind == 1)
        dup_loads[copy_key(g, int'(word[25:14]), loads[i].link)].push_back(loads[i].edge_n);
    end

    // Partners of duplicate pairs
    foreach (loads[i])
      if (loads[i].word[1:0] == 2'd1) begin
        longint key;
        int index;
        key = (longint'(loads[i].word[13:12]) << 32) | longint'(loads[i].word[71:40]);
        if (handle_index.exists(key)) begin
          index = handle_index[key];
          if (descs[index].words == 2) begin
            int other;
            other = (descs[index].link_a == loads[i].link) ? descs[index].link_b : descs[index].link_a;
            if (int'(loads[i].word[3:2]) != other)
              fail($sformatf("duplicate copy on link %0d at edge %0d names partner %0d, not %0d",
                             loads[i].link, loads[i].edge_n, int'(loads[i].word[3:2]), other));
          end
        end
      end
  endfunction

  // ---------------------------------------------------------------- link-cycle accounting
  // A link that loads nothing is closed (register held or stopped), unasked
  // (no buffered copy for it in any slice) or beyond the look-ahead (its
  // copies wait only behind the first four entries).
  function automatic void account_edge(int e, int copy_at [4], bit [3:0] cancel_at, bit [3:0] closed,
                                       bit [3:0] asked, bit [3:0] beyond);
    for (int w = 0; w < window_starts.size(); w++) begin
      if (e < window_starts[w] || e >= window_ends[w])
        continue;
      class_asked[w][$countones(asked)]++;
      for (int l = 0; l < 4; l++) begin
        if (copy_at[l] >= 0)
          class_link[w][l][LINK_COPY]++;
        else if (cancel_at[l])
          class_link[w][l][LINK_CANCEL]++;
        else if (closed[l])
          class_link[w][l][LINK_CLOSED]++;
        else if (beyond[l])
          class_link[w][l][LINK_BEYOND]++;
        else if (!asked[l])
          class_link[w][l][LINK_UNASKED]++;
      end
    end
  endfunction

  // ---------------------------------------------------------------- buffer
  function automatic int copy_mask(int index);
    int mask;
    mask = 1 << descs[index].link_a;
    if (descs[index].kind == OUT_DUP)
      mask = mask | (1 << descs[index].link_b);
    return mask;
  endfunction

  // Entries of a slice's buffer that can be loaded at edge e, the
  // look-ahead being the first four of them
  function automatic int buffered(int k, int e);
    int count;
    count = 0;
    while (count < model_buffer[k].size() && descs[model_buffer[k][count]].edge_n + LOAD_LAG <= e)
      count++;
    return count;
  endfunction

  // Position of the entry that leaves the buffer at edge e: the oldest of
  // the look-ahead whose copies were all gone before e
  function automatic int leaving_at(int k, int e);
    int lookahead;
    lookahead = buffered(k, e);
    if (lookahead > LOOKAHEAD_DEPTH)
      lookahead = LOOKAHEAD_DEPTH;
    for (int i = 0; i < lookahead; i++)
      if (descs[model_buffer[k][i]].left == 0 && descs[model_buffer[k][i]].done_edge < e)
        return i;
    return -1;
  endfunction

  function automatic void copy_gone(int index, int link, int e);
    descs[index].left = descs[index].left & ~(1 << link);
    if (descs[index].left == 0)
      descs[index].done_edge = e;
  endfunction

  // ---------------------------------------------------------------- cancel queues
  // Without the entry probe the bench does not see when a cancel enters its
  // queue, so it takes the latest edge that the tracker allows. A bank issues its acknowledgments
  // in transfer order, two edges apart, once the partner link's queue has
  // room, and may lose the link's round robin to the three other banks. An
  // issued cancel enters CANCEL_PIPE edges later. Room is certain when fewer
  // than four other cancels for the link could be queued or reserved, which
  // counts every cancel whose acknowledgment came before this edge and that
  // no load has taken yet.
  function automatic void cancels_enter(int e);
    while (restart_holds.size() > 0 && restart_holds[0] < e - 256) begin
      void'(restart_holds.pop_front());
      void'(restart_hold_slices.pop_front());
    end
    for (int k = 0; k < 4; k++)
      while (model_acks[k].size() > 0) begin
        ack_rec_t ack;
        int others;
        int slack;
        ack = model_acks[k][0];
        if (ack.cancel && ack.load_edge >= 0) begin
          void'(model_acks[k].pop_front());
          model_ack_next[k] = ack.load_edge - CANCEL_PIPE - 1 + ACK_SPACING;
          track_handled(ack, ack.load_edge);
          continue;
        end
        if (e < ack.edge_n + ISSUE_LAG || e < model_ack_next[k])
          break;

        // A failed copy waits for no place and no turn, only for a restart
        // of its own bank. Its read still delays the bank's later reports.
        if (ack.failed) begin
          slack = restart_slack(ack.edge_n + ISSUE_LAG + 1, e + 1, k);
          void'(model_acks[k].pop_front());
          model_ack_next[k] = e + slack + ACK_SPACING;
          track_handled(ack, e + slack);
          continue;
        end

        others = ack.cancel ? -1 : 0;
        for (int j = 0; j < 4; j++)
          foreach (model_expected[j][ack.link][i])
            if (model_expected[j][ack.link][i].edge_n < e)
              others++;
        if (others >= CANCEL_DEPTH)
          break;
        // A restart that reaches the top holds the turn of its bank for
        // two edges, and any bank may have the turn at this link.
        slack = restart_slack(ack.edge_n + ISSUE_LAG + 1, e + CANCEL_SLACK, -1);
        if (ack.cancel) begin
          cancel_rec_t cancel;
          cancel.flow = ack.flow;
          cancel.seq = ack.seq;
          cancel.edge_n = e + CANCEL_SLACK + slack + CANCEL_PIPE;
          cancel.optional = 0;
          model_entering[ack.link].push_back(cancel);
        end
        void'(model_acks[k].pop_front());
        model_ack_next[k] = e + CANCEL_SLACK + slack + ACK_SPACING;
        track_handled(ack, e + CANCEL_SLACK + slack);
      end

    // Cancels known to be queued from this edge on
    for (int l = 0; l < 4; l++)
      while (model_entering[l].size() > 0 && model_entering[l][0].edge_n <= e) begin
        if (model_queued[l].size() == 0) begin
          model_oldest_from[l] = e;
          model_free_edges[l] = 0;
        end
        model_queued[l].push_back(model_entering[l].pop_front());
      end
  endfunction

  // A cancel loaded on link l at edge e leaves the bank's list and the queue
  function automatic void cancel_taken(int slice, int flow, int seq, int l, int e);
    foreach (model_acks[slice][i])
      if (model_acks[slice][i].cancel && model_acks[slice][i].load_edge < 0 && model_acks[slice][i].flow == flow
          && model_acks[slice][i].seq == seq && model_acks[slice][i].link == l) begin
        model_acks[slice][i].load_edge = e;
        break;
      end
    foreach (model_entering[l][i])
      if (model_entering[l][i].flow == flow && model_entering[l][i].seq == seq) begin
        model_entering[l].delete(i);
        break;
      end
    foreach (model_queued[l][i])
      if (model_queued[l][i].flow == flow && model_queued[l][i].seq == seq) begin
        model_queued[l].delete(i);
        break;
      end
  endfunction

  // The oldest cancel of a queue is loaded at the latest at the second edge
  // after it became the oldest at which the output register is free.
  function automatic void cancel_wait(int e, bit [3:0] free, bit [3:0] cancel_at);
    for (int l = 0; l < 4; l++) begin
      if (cancel_at[l]) begin
        model_oldest_from[l] = e;
        model_free_edges[l] = 0;
        continue;
      end
      if (model_queued[l].size() == 0 || model_oldest_from[l] >= e || !free[l])
        continue;
      model_free_edges[l]++;
      if (model_free_edges[l] >= 2) begin
        result_cancel_waits++;
        fail($sformatf("cancel wait on link %0d: queue held a cancel from edge %0d (flow %0d seq %0d at the latest), edge %0d is the second free edge since and loaded no cancel",
                       l, model_oldest_from[l], model_queued[l][0].flow, model_queued[l][0].seq, e));
        model_oldest_from[l] = e;
        model_free_edges[l] = 0;
      end
    end
  endfunction

  // ---------------------------------------------------------------- cancel entries
  // Every cancel is followed from the edge at which the tracker wrote it into
  // its link's queue. One that entered behind n others must be loaded by the
  // 2 (n + 1)-th free edge of its link after that edge, and the oldest of a
  // queue by the second free edge after it became the oldest.
  function automatic void cancel_enters(entry_rec_t rec);
    queued_cancel_t cancel;
    int slice;
    slice = rec.flow >> 8;
    cancel.flow = rec.flow;
    cancel.seq = rec.seq;
    cancel.entry_edge = rec.edge_n;
    cancel.ahead = model_queue[rec.link].size();
    cancel.free_edges = 0;
    cancel.bound_edge = -1;
    cancel.oldest_edge = (cancel.ahead == 0) ? rec.edge_n : -1;
    cancel.oldest_free = 0;
    cancel.oldest_bound_edge = -1;
    result_cancels_entered++;
    if (cancel.ahead >= CANCEL_DEPTH)
      fail($sformatf("cancel of slice %0d flow %0d seq %0d entered the queue of link %0d at edge %0d behind %0d others",
                     slice, rec.flow & 255, rec.seq, rec.link, rec.edge_n, cancel.ahead));
    foreach (model_expected[slice][rec.link][i])
      if (model_expected[slice][rec.link][i].flow == rec.flow && model_expected[slice][rec.link][i].seq == rec.seq) begin
        if (rec.edge_n < model_expected[slice][rec.link][i].edge_n + ENTRY_LAG)
          fail($sformatf("cancel of slice %0d flow %0d seq %0d entered the queue of link %0d at edge %0d, %0d edges after its acknowledgment",
                         slice, rec.flow & 255, rec.seq, rec.link, rec.edge_n,
                         rec.edge_n - model_expected[slice][rec.link][i].edge_n));
        break;
      end
    model_queue[rec.link].push_back(cancel);
  endfunction

  function automatic string cancel_name(queued_cancel_t cancel);
    return $sformatf("slice %0d flow %0d seq %0d", cancel.flow >> 8, cancel.flow & 255, cancel.seq);
  endfunction

  // The wait of a late cancel, empty for one within its bounds
  function automatic string cancel_lateness(queued_cancel_t cancel, int link);
    if (cancel.bound_edge >= 0)
      return $sformatf("cancel wait on link %0d: %s entered its queue at edge %0d behind %0d, bound %0d free edges (edge %0d)",
                       link, cancel_name(cancel), cancel.entry_edge, cancel.ahead, 2 * (cancel.ahead + 1), cancel.bound_edge);
    if (cancel.oldest_bound_edge >= 0)
      return $sformatf("cancel wait on link %0d: %s entered its queue at edge %0d behind %0d, oldest from edge %0d, bound %0d free edges (edge %0d)",
                       link, cancel_name(cancel), cancel.entry_edge, cancel.ahead, cancel.oldest_edge, OLDEST_WAIT,
                       cancel.oldest_bound_edge);
    return "";
  endfunction

  // A cancel loaded on link l at edge e must be the oldest of the queue
  function automatic void cancel_leaves(int slice, int flow, int seq, int l, int e);
    queued_cancel_t cancel;
    string late;
    int index;
    index = -1;
    foreach (model_queue[l][i])
      if (index < 0 && model_queue[l][i].flow == flow && model_queue[l][i].seq == seq)
        index = i;
    if (index < 0) begin
      fail($sformatf("cancel of slice %0d flow %0d seq %0d loaded on link %0d at edge %0d never entered its queue",
                     slice, flow & 255, seq, l, e));
      return;
    end
    if (index > 0)
      fail($sformatf("cancel of %s loaded on link %0d at edge %0d ahead of the oldest of its queue, %s",
                     cancel_name(model_queue[l][index]), l, e, cancel_name(model_queue[l][0])));
    cancel = model_queue[l][index];
    model_queue[l].delete(index);
    if (index == 0 && model_queue[l].size() > 0) begin
      model_queue[l][0].oldest_edge = e;
      model_queue[l][0].oldest_free = 0;
    end

    // The load is itself a free edge
    if (cancel.free_edges + 1 > result_cancel_longest) begin
      result_cancel_longest = cancel.free_edges + 1;
      result_cancel_longest_bound = 2 * (cancel.ahead + 1);
    end
    if (result_cancels_loaded == 0 || 2 * (cancel.ahead + 1) - cancel.free_edges - 1 < result_cancel_margin)
      result_cancel_margin = 2 * (cancel.ahead + 1) - cancel.free_edges - 1;
    result_cancels_loaded++;
    late = cancel_lateness(cancel, l);
    if (late != "") begin
      result_cancel_waits++;
      fail($sformatf("%s, loaded at edge %0d as free edge %0d", late, e, cancel.free_edges + 1));
    end
  endfunction

  // Late cancels that a core reset or the end of the run leaves in a queue
  function automatic void cancels_not_loaded(int l, int e, string cause);
    foreach (model_queue[l][i]) begin
      string late;
      late = cancel_lateness(model_queue[l][i], l);
      if (late != "") begin
        result_cancel_waits++;
        fail($sformatf("%s, not loaded before %s at edge %0d", late, cause, e));
      end
    end
  endfunction

  // A free edge that loads none of them counts against every waiting cancel
  function automatic void cancel_entry_wait(int e, bit [3:0] free);
    for (int l = 0; l < 4; l++) begin
      if (!free[l])
        continue;
      foreach (model_queue[l][i]) begin
        model_queue[l][i].free_edges++;
        if (model_queue[l][i].bound_edge < 0 && model_queue[l][i].free_edges >= 2 * (model_queue[l][i].ahead + 1))
          model_queue[l][i].bound_edge = e;
        if (model_queue[l][i].oldest_edge < 0 || model_queue[l][i].oldest_edge >= e)
          continue;
        model_queue[l][i].oldest_free++;
        if (model_queue[l][i].oldest_bound_edge < 0 && model_queue[l][i].oldest_free >= OLDEST_WAIT)
          model_queue[l][i].oldest_bound_edge = e;
      end
    end
  endfunction

  // ---------------------------------------------------------------- crossbar at one edge
  function automatic void crossbar_edge(int e, ref int load_pointer, ref int entry_pointer);
    int lookahead [4];
    int arrived [4];
    int candidate [4][4];
    bit [3:0] free;
    bit [3:0] open;
    bit [3:0] stop_prev;
    bit [3:0] asked;
    bit [3:0] beyond;
    int copy_at [4];
    bit [3:0] cancel_at;
    logic [103:0] cancel_word [4];
    int expected [4];
    int leaving [4];

    for (int l = 0; l < 4; l++) begin
      copy_at[l] = -1;
      cancel_word[l] = '0;
    end
    cancel_at = '0;
    free = ~edge_valid[e] | edge_xfer[e];
    stop_prev = (e > 0) ? edge_stop[e - 1] : 4'h0;

    // Loads seen at this edge
    while (load_pointer < loads.size() && loads[load_pointer].edge_n == e) begin
      load_rec_t rec;
      rec = loads[load_pointer];
      load_pointer++;
      if (!free[rec.link])
        fail($sformatf("link %0d loaded at edge %0d while its word was held", rec.link, e));
      if (rec.word[1:0] == 2'd2) begin
        cancel_at[rec.link] = 1;
        cancel_word[rec.link] = rec.word;
      end
      else if (rec.word[1:0] != 2'd3) begin
        longint key;
        key = (longint'(rec.word[13:12]) << 32) | longint'(rec.word[71:40]);
        if (handle_index.exists(key))
          copy_at[rec.link] = handle_index[key];
      end
    end

    // Look-ahead and candidates
    asked = '0;
    beyond = '0;
    for (int k = 0; k < 4; k++) begin
      arrived[k] = buffered(k, e);
      lookahead[k] = (arrived[k] > LOOKAHEAD_DEPTH) ? LOOKAHEAD_DEPTH : arrived[k];
      leaving[k] = leaving_at(k, e);
      for (int l = 0; l < 4; l++)
        candidate[k][l] = -1;
      for (int i = arrived[k] - 1; i >= 0; i--) begin
        int index;
        index = model_buffer[k][i];
        for (int l = 0; l < 4; l++)
          if (descs[index].left[l]) begin
            if (i < lookahead[k])
              candidate[k][l] = index;
            else
              beyond[l] = 1;
          end
      end
      for (int l = 0; l < 4; l++)
        if (candidate[k][l] >= 0)
          asked[l] = 1;
    end
    beyond = beyond & ~asked;

    // Cancels, each withdrawing its copy from its slice's look-ahead
    for (int l = 0; l < 4; l++) begin
      int g;
      int seq;
      int slice;
      if (!cancel_at[l])
        continue;
      g = int'(cancel_word[l][13:4]);
      seq = int'(cancel_word[l][25:14]);
      slice = g >> 8;
      if (model_link_turn[l] == 0 && !stop_prev[l] && asked[l])
        fail($sformatf("cancel loaded on link %0d at edge %0d while copies held the turn", l, e));
      while (model_expected[slice][l].size() > 0 && model_expected[slice][l][0].optional
             && (model_expected[slice][l][0].flow != g || model_expected[slice][l][0].seq != seq))
        void'(model_expected[slice][l].pop_front());
      if (model_expected[slice][l].size() == 0)
        fail($sformatf("unexpected cancel for flow %0d seq %0d on link %0d at edge %0d", g, seq, l, e));
      else if (model_expected[slice][l][0].flow != g || model_expected[slice][l][0].seq != seq)
        fail($sformatf("cancel for flow %0d seq %0d on link %0d at edge %0d, expected flow %0d seq %0d next",
                       g, seq, l, e, model_expected[slice][l][0].flow, model_expected[slice][l][0].seq));
      else if (model_expected[slice][l][0].edge_n >= e)
        fail($sformatf("cancel on link %0d at edge %0d ahead of its acknowledgment", l, e));
      else
        void'(model_expected[slice][l].pop_front());
      if (ENTRY_PROBE)
        cancel_leaves(slice, g, seq, l, e);
      cancel_taken(slice, g, seq, l, e);
      for (int i = 0; i < lookahead[slice]; i++) begin
        int index;
        index = model_buffer[slice][i];
        if (descs[index].left[l] && desc_flow(descs[index].data) == (g & 255) && desc_seq(descs[index].data) == seq) begin
          descs[index].withdrawn = l;
          withdraw_edge[index] = e;
          result_withdrawn++;
          if (descs[index].words != 1 || descs[index].kind != OUT_DUP || descs[index].link_b != l)
            fail($sformatf("copy of slice %0d flow %0d seq %0d withdrawn from link %0d at edge %0d by its cancel, but sent",
                           slice, g & 255, seq, l, e));
          copy_gone(index, l, e);
          break;
        end
      end
      // A copy loaded after the next core reset belongs to a later MPDU
      // with the same number, so it is left out.
      if (dup_loads.exists(copy_key(g, seq, l))) begin
        bit earlier;
        bit after;
        longint key;
        int next_reset;
        earlier = 0;
        after = 0;
        key = copy_key(g, seq, l);
        next_reset = 32'h7FFF_FFFF;
        foreach (resets[r])
          if (resets[r].fall_edge + 3 > e && resets[r].fall_edge + 3 < next_reset)
            next_reset = resets[r].fall_edge + 3;
        for (int i = 0; i < dup_loads[key].size(); i++)
          if (dup_loads[key][i] < e)
            earlier = 1;
          else if (dup_loads[key][i] < next_reset)
            after = 1;
        if (after && !earlier)
          fail($sformatf("cancel for flow %0d seq %0d reached link %0d at edge %0d ahead of its copy", g, seq, l, e));
      end
      count_event(COUNT_CANCEL, e);
      model_link_turn[l] = 0;
    end
    open = free & ~cancel_at & ~stop_prev;

    // Copies: an open link takes the candidate of the first asking slice
    // after the one that it served last
    for (int l = 0; l < 4; l++) begin
      expected[l] = -1;
      if (open[l])
        for (int step = 1; step <= 4 && expected[l] < 0; step++)
          expected[l] = candidate[(model_last[l] + step) % 4][l];
    end
    for (int l = 0; l < 4; l++) begin
      int index;
      index = copy_at[l];
      if (index != expected[l]) begin
        string seen;
        string want;
        seen = (index < 0) ? "nothing" : $sformatf("slice %0d's copy accepted at %0d", descs[index].slice, descs[index].edge_n);
        want = (expected[l] < 0) ? "nothing" : $sformatf("slice %0d's copy accepted at %0d", descs[expected[l]].slice,
                                                          descs[expected[l]].edge_n);
        if (index >= 0 && stop_prev[l])
          fail($sformatf("copy loaded on link %0d at edge %0d although out%0d_stop was high at the edge before", l, e, l));
        else
          fail($sformatf("crossbar order on link %0d at edge %0d: loaded %s, expected %s (free %b, stop %b, cancel %b, served slice %0d last)",
                         l, e, seen, want, free, stop_prev, cancel_at, model_last[l]));
      end
      if (index < 0)
        continue;
      if (!descs[index].left[l]) begin
        if (descs[index].withdrawn == l)
          fail($sformatf("copy of slice %0d flow %0d seq %0d loaded on link %0d at edge %0d after its cancel withdrew it",
                         descs[index].slice, desc_flow(descs[index].data), desc_seq(descs[index].data), l, e));
        continue;
      end
      copy_gone(index, l, e);
      model_last[l] = descs[index].slice;
      model_link_turn[l] = 1;
    end

    account_edge(e, copy_at, cancel_at, ~free | stop_prev, asked, beyond);
    if (ENTRY_PROBE) begin
      cancel_entry_wait(e, free);
      while (entry_pointer < cancel_entries.size() && cancel_entries[entry_pointer].edge_n <= e) begin
        cancel_enters(cancel_entries[entry_pointer]);
        entry_pointer++;
      end
    end
    else
      cancel_wait(e, free, cancel_at);

    // The entry build does not read the estimated entries, but keeps the
    // bank's list for the tracker's restarts
    cancels_enter(e);

    // Latency of entries that the rules load at once on all their links
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < lookahead[k]; i++) begin
        int index;
        bit at_once;
        bit ready_next;
        int done;
        index = model_buffer[k][i];
        if (e != descs[index].edge_n + LOAD_LAG)
          continue;
        at_once = 1;
        for (int l = 0; l < 4; l++)
          if ((copy_mask(index) >> l) & 1)
            at_once = at_once && expected[l] == index;
        if (!at_once)
          continue;
        ready_next = (e + 1 < edge_ready.size()) && edge_ready[e + 1][descs[index].link_a];
        if (descs[index].kind == OUT_DUP)
          ready_next = ready_next && edge_ready[e + 1][descs[index].link_b];
        done = descs[index].xfer_a;
        if (descs[index].kind == OUT_DUP && descs[index].xfer_b > done)
          done = descs[index].xfer_b;
        if (descs[index].xfer_a < 0 || (descs[index].kind == OUT_DUP && descs[index].xfer_b < 0))
          done = -1;
        if (ready_next && done >= 0) begin
          result_uncontended++;
          if (done - descs[index].edge_n > result_latency)
            result_latency = done - descs[index].edge_n;
        end
      end

    // Finished decisions stop counting against the credit, one per slice
    // and edge
    for (int k = 0; k < 4; k++) begin
      foreach (model_buffer[k][i])
        if (descs[model_buffer[k][i]].left == 0 && descs[model_buffer[k][i]].done_edge == e)
          model_release[k].push_back(model_buffer[k][i]);
      if (model_release[k].size() > 0)
        descs[model_release[k].pop_front()].release_edge = e;
    end

    // One finished entry per slice leaves
    for (int k = 0; k < 4; k++)
      if (leaving[k] >= 0) begin
        int index;
        index = model_buffer[k][leaving[k]];
        descs[index].leave_edge = e;
        descs[index].grant_edge = e;
        model_buffer[k].delete(leaving[k]);
      end
  endfunction

  // Decisions of a slice accepted before edge e and still counted at e;
  // drops count until their stage S.
  function automatic int outstanding_at(int slice, int e);
    int count;
    count = 0;
    foreach (descs[i])
      if (descs[i].slice == slice && descs[i].edge_n < e) begin
        if (descs[i].fate == FATE_SENT && (descs[i].release_edge > e || descs[i].release_edge < 0))
          count++;
        if (descs[i].fate == FATE_DROP && descs[i].edge_n + 6 >= e)
          count++;
      end
    return count;
  endfunction

  // ---------------------------------------------------------------- backlog
  // One update of every backlog alternative. A duplicate whose second copy
  // was never sent adds each airtime that its matching outcomes allow, and
  // each alternative keeps the airtime that it chose until the copy is
  // withdrawn, which takes the same airtime off at the edge of the
  // withdrawal. More than 256 alternatives leave the backlog unknown until
  // the next core reset.
  localparam int BACKLOG_ALTERNATIVES = 256;

  function automatic longint pick_key(int index, int air);
    return (longint'(index) << 24) | longint'(air);
  endfunction

  function automatic void backlog_update(int e, longint added [4], longint drained [4], int desc_pointer);
    logic [3:0][19:0] next [$];
    longint next_picks [$][$];
    int branching [$];
    for (int i = desc_pointer - 1; i >= 0 && descs[i].edge_n >= e - 6; i--)
      if (descs[i].edge_n == e - 6 && descs[i].edge_n >= model_epoch && descs[i].fate == FATE_SENT
          && descs[i].kind == OUT_DUP && descs[i].words == 1)
        branching.push_back(i);
    foreach (model_backlogs[a]) begin
      longint combos [$][$];
      longint empty [$];
      combos.push_back(empty);
      foreach (branching[b]) begin
        longint grown [$][$];
        int options [$];
        if (unseen_airs.exists(branching[b]))
          options = unseen_airs[branching[b]];
        else
          options.push_back(0);
        foreach (combos[c])
          foreach (options[o]) begin
            longint item [$];
            item = combos[c];
            item.push_back(pick_key(branching[b], options[o]));
            grown.push_back(item);
          end
        combos = grown;
      end
      foreach (combos[c]) begin
        longint picks [$];
        longint change [4];
        logic [3:0][19:0] item;
        bit known;
        picks = model_picks[a];
        for (int l = 0; l < 4; l++)
          change[l] = added[l] - drained[l];
        foreach (combos[c][x]) begin
          int index;
          index = int'(combos[c][x] >> 24);
          change[descs[index].link_b] += combos[c][x] & 24'hFF_FFFF;
          picks.push_back(combos[c][x]);
        end

        // Copies withdrawn at this edge
        for (int x = picks.size() - 1; x >= 0; x--) begin
          int index;
          index = int'(picks[x] >> 24);
          if (withdraw_edge.exists(index) && withdraw_edge[index] == e) begin
            change[descs[index].link_b] -= picks[x] & 24'hFF_FFFF;
            picks.delete(x);
          end
        end
        for (int l = 0; l < 4; l++) begin
          longint value;
          value = longint'(model_backlogs[a][l]) + change[l];
          if (value < 0)
            value = 0;
          if (value > TIME_MAX)
            value = TIME_MAX;
          item[l] = value[19:0];
        end
        known = 0;
        foreach (next[n])
          if (next[n] == item && next_picks[n] == picks)
            known = 1;
        if (!known) begin
          next.push_back(item);
          next_picks.push_back(picks);
        end
      end
    end
    if (next.size() > result_alternatives)
      result_alternatives = next.size();
    if (next.size() > BACKLOG_ALTERNATIVES && model_backlog_known) begin
      model_backlog_known = 0;
      $display("scoreboard: backlog unknown from edge %0d, %0d alternatives", e, next.size());
    end
    while (next.size() > BACKLOG_ALTERNATIVES) begin
      void'(next.pop_back());
      void'(next_picks.pop_back());
    end
    model_backlogs = next;
    model_picks = next_picks;
    for (int l = 0; l < 4; l++)
      model_backlog[l] = int'(model_backlogs[0][l]);
  endfunction

  // ---------------------------------------------------------------- whole replay
  function automatic void scoreboard_run();
    int desc_pointer;
    int fb_pointer;
    int st_pointer;
    int load_pointer;
    int entry_pointer;
    int write_pointer;
    int cost_pointer;
    int count_pointer;
    int sweep_pointer;
    int reset_pointer;
    int restart_pointer;
    int last_edge;
    int inflight_flow;
    int inflight_value;
    int inflight_done;
    int inflight_slice;
    bit [3:0] window_up;

    last_edge = edge_xfer.size();
    match_loads();
    model_reset(0);
    desc_pointer = 0;
    fb_pointer = 0;
    st_pointer = 0;
    load_pointer = 0;
    entry_pointer = 0;
    write_pointer = 0;
    cost_pointer = 0;
    count_pointer = 0;
    sweep_pointer = 0;
    reset_pointer = 0;
    restart_pointer = 0;
    inflight_flow = -1;
    inflight_value = 0;
    for (int w = 0; w < WINDOWS; w++) begin
      result_throughput[w] = 0;
      for (int k = 0; k < 4; k++) begin
        result_accepted[w][k] = 0;
        result_misses[w][k] = 0;
        result_slots[w][k] = 0;
      end
      for (int l = 0; l < 4; l++)
        for (int c = 0; c < LINK_CLASSES; c++)
          class_link[w][l][c] = 0;
      for (int n = 0; n <= 4; n++)
        class_asked[w][n] = 0;
    end
    policy_writes.sort() with (item.done_edge);
    count_events.sort() with (item.done_edge);

    for (int e = 0; e < last_edge; e++) begin

      // Core reset reaches the logic at the fourth edge
      for (int r = 0; r < resets.size(); r++)
        if (resets[r].fall_edge + 3 == e)
          model_reset(e);

      // Sweep after BIST
      while (sweep_pointer < sweeps.size() && sweeps[sweep_pointer] == e) begin
        for (int k = 0; k < 4; k++) begin
          if (model_buffer[k].size() != 0)
            fail($sformatf("slice %0d still holds decisions when the ports reopen at edge %0d", k, e));
          for (int l = 0; l < 4; l++) begin
            cancel_rec_t oldest;
            if (cancels_owed(k, l, oldest) != 0)
              fail($sformatf("cancels of slice %0d still owed to link %0d when the ports reopen at edge %0d", k, l, e));
            for (int i = model_expected[k][l].size() - 1; i >= 0; i--)
              if (model_expected[k][l][i].optional)
                model_expected[k][l].delete(i);
          end
        end
        model_sweep_macros(model_init_cost);
        sweep_pointer++;
      end

      // Configuration writes completed before this edge
      inflight_flow = -1;
      while (write_pointer < policy_writes.size() && policy_writes[write_pointer].done_edge <= e) begin
        write_rec_t w;
        w = policy_writes[write_pointer];
        if (w.value >= 0)
          model_policy[w.slice * 256 + w.flow] = w.value;
        write_pointer++;
      end
      if (write_pointer < policy_writes.size() && policy_writes[write_pointer].addr_edge < e
          && policy_writes[write_pointer].value >= 0) begin
        inflight_flow = policy_writes[write_pointer].slice * 256 + policy_writes[write_pointer].flow;
        inflight_value = policy_writes[write_pointer].value;
      end
      while (cost_pointer < cost_writes.size() && cost_writes[cost_pointer].done_edge <= e) begin
        model_init_cost = cost_writes[cost_pointer].value & 16'hFFFF;
        cost_pointer++;
      end

      // Output registers, ahead of the backlog, which takes off the copies
      // withdrawn at this edge
      crossbar_edge(e, load_pointer, entry_pointer);

      // Backlog update of this edge
      begin
        longint added [4];
        longint drained [4];
        for (int l = 0; l < 4; l++) begin
          added[l] = 0;
          drained[l] = 0;
        end
        for (int i = desc_pointer - 1; i >= 0 && descs[i].edge_n >= e - 6; i--)
          if (descs[i].edge_n == e - 6 && descs[i].edge_n >= model_epoch) begin
            if (descs[i].fate == FATE_SENT) begin
              added[descs[i].link_a] += descs[i].air_a;
              if (descs[i].kind == OUT_DUP && descs[i].words == 2)
                added[descs[i].link_b] += descs[i].air_b;
            end
            else if (descs[i].fate == FATE_LOST)
              model_backlog_known = 0;
          end
        for (int i = st_pointer; i < sts.size() && sts[i].edge_n == e; i++)
          drained[sts[i].link] = longint'(sts[i].data[18:0]);
        backlog_update(e, added, drained, desc_pointer);
      end

      // Status words of this edge
      while (st_pointer < sts.size() && sts[st_pointer].edge_n == e) begin
        st_rec_t s;
        s = sts[st_pointer];
        model_up[s.link] = s.data[47];
        model_edca[s.link][0] = int'(s.data[25:19]);
        model_edca[s.link][1] = int'(s.data[32:26]);
        model_edca[s.link][2] = int'(s.data[39:33]);
        model_edca[s.link][3] = int'(s.data[46:40]);
        st_pointer++;
      end

      // Descriptors of this edge
      while (desc_pointer < descs.size() && descs[desc_pointer].edge_n == e) begin
        check_decision(desc_pointer, inflight_flow, inflight_value);
        track_mark(desc_pointer);
        if (descs[desc_pointer].fate == FATE_SENT
            || (descs[desc_pointer].fate == FATE_LOST && descs[desc_pointer].link_a >= 0)) begin
          int k;
          int held;
          k = descs[desc_pointer].slice;
          held = 0;
          foreach (model_buffer[k][i])
            if (descs[model_buffer[k][i]].release_edge < 0)
              held++;
          if (held >= BUFFER_DEPTH)
            fail($sformatf("slice %0d accepted a descriptor at edge %0d with %0d decisions outstanding",
                           k, e, held));
          descs[desc_pointer].left = copy_mask(desc_pointer);
          model_buffer[k].push_back(desc_pointer);
        end
        if (descs[desc_pointer].fate == FATE_DROP)
          count_event(COUNT_DROP, e);
        for (int w = 0; w < window_starts.size(); w++)
          if (e >= window_starts[w] && e < window_ends[w])
            result_accepted[w][descs[desc_pointer].slice]++;
        desc_pointer++;
      end

      // Words restarted by the latest edge that the restart allows, ahead
      // of the acknowledgments of this edge, which come after it
      while (restart_pointer < desc_pointer && descs[restart_pointer].edge_n + ENTER_LAG + RESTART_SLACK <= e) begin
        if (descs[restart_pointer].restart && descs[restart_pointer].edge_n >= model_epoch)
          track_restart(descs[restart_pointer].slice * 256 + desc_flow(descs[restart_pointer].data),
                        desc_seq(descs[restart_pointer].data), descs[restart_pointer].edge_n + ENTER_LAG, e);
        restart_pointer++;
      end

      // Feedback of this edge
      while (fb_pointer < fbs.size() && fbs[fb_pointer].edge_n == e) begin
        fb_rec_t f;
        int g;
        cost_rec_t update;
        bit hit;
        f = fbs[fb_pointer];
        g = f.slice * 256 + int'(f.data[7:0]);
        update.edge_n = e;
        update.link = int'(f.data[9:8]);
        update.sample = int'(f.data[41:26]);
        model_cost_pending[g].push_back(update);
        hit = window_access(f.slice, int'(f.data[7:0]));
        for (int w = 0; w < window_starts.size(); w++)
          if (!hit && e >= window_starts[w] && e < window_ends[w])
            result_misses[w][f.slice]++;
        track_feedback(f);
        fb_pointer++;
      end


      // Counter reads completed at this edge
      while (count_pointer < count_events.size() && count_events[count_pointer].done_edge <= e) begin
        check_count(count_events[count_pointer]);
        count_pointer++;
      end
    end

    // Whatever is owed at the end
    foreach (descs[i]) begin
      bit reset_after;
      reset_after = 0;
      foreach (resets[r])
        if (resets[r].fall_edge + 3 > descs[i].edge_n && (descs[i].load_edge < 0 || descs[i].load_edge >= resets[r].fall_edge + 3))
          reset_after = 1;
      if (descs[i].words == 0 && !descs[i].drop_allowed && !reset_after)
        fail($sformatf("descriptor of slice %0d flow %0d seq %0d accepted at %0d was never sent", descs[i].slice,
                       desc_flow(descs[i].data), desc_seq(descs[i].data), descs[i].edge_n));
      if (descs[i].words == 1 && descs[i].kind == OUT_DUP && descs[i].withdrawn < 0 && !descs[i].partner_lost)
        fail($sformatf("duplicate of slice %0d flow %0d seq %0d accepted at %0d sent one copy, and no cancel withdrew the other",
                       descs[i].slice, desc_flow(descs[i].data), desc_seq(descs[i].data), descs[i].edge_n));
    end
    for (int l = 0; l < 4; l++)
      cancels_not_loaded(l, last_edge, "the end of the run");
    for (int k = 0; k < 4; k++)
      for (int l = 0; l < 4; l++) begin
        cancel_rec_t oldest;
        int owed;
        owed = cancels_owed(k, l, oldest);
        if (owed != 0)
          fail($sformatf("%0d cancels of slice %0d never reached link %0d, first flow %0d seq %0d after edge %0d",
                         owed, k, l, oldest.flow, oldest.seq, oldest.edge_n));
      end

    // Reset windows
    foreach (resets[r]) begin
      int first;
      int last;
      first = resets[r].fall_edge + 3;
      last = resets[r].rise_edge + 255;
      foreach (descs[i])
        if (descs[i].edge_n >= first && descs[i].edge_n <= last)
          fail($sformatf("descriptor accepted at edge %0d while the core was in reset", descs[i].edge_n));
      foreach (fbs[i])
        if (fbs[i].edge_n >= first && fbs[i].edge_n <= last)
          fail($sformatf("feedback accepted at edge %0d while the core was in reset", fbs[i].edge_n));
      foreach (sts[i])
        if (sts[i].edge_n >= first && sts[i].edge_n <= last)
          fail($sformatf("status accepted at edge %0d while the core was in reset", sts[i].edge_n));
      for (int e = first + 1; e <= last && e < last_edge; e++)
        if (edge_valid[e] != 0)
          fail($sformatf("output valid at edge %0d while the core was in reset", e));
    end

    // Throughput of each window, a miss costing two cycles and a policy access one
    for (int w = 0; w < window_starts.size(); w++) begin
      longint slots;
      longint accepted;
      slots = 0;
      accepted = 0;
      foreach (policy_writes[i])
        if (policy_writes[i].done_edge >= window_starts[w] && policy_writes[i].done_edge < window_ends[w])
          result_slots[w][policy_writes[i].slice]++;
      for (int k = 0; k < 4; k++) begin
        slots += (window_ends[w] - window_starts[w]) - 2 * result_misses[w][k] - result_slots[w][k];
        accepted += result_accepted[w][k];
      end
      result_throughput[w] = (slots > 0) ? int'((accepted * 1000) / slots) : 0;
    end
    for (int l = 0; l < 4; l++)
      result_backlog[l] = model_backlog[l];
  endfunction

  // ============================================================================
  // Collision classification
  // ============================================================================

  localparam int MARGIN_TIE   = 0;
  localparam int MARGIN_NEAR  = 1;
  localparam int MARGIN_CLEAR = 2;
  localparam int OWN_LAG      = 5;

  function automatic bit single_known(desc_rec_t rec);
    return rec.fate == FATE_SENT && rec.kind == OUT_SINGLE && rec.predicted_known;
  endfunction

  // Margin of the chosen link over the nearest other eligible link, near
  // meaning within 1/16 of the chosen prediction
  function automatic int decision_margin(desc_rec_t rec);
    longint chosen;
    int margin;
    chosen = longint'(rec.predicted[rec.link_a]);
    margin = MARGIN_CLEAR;
    for (int l = 0; l < 4; l++) begin
      longint gap;
      if (l == rec.link_a || !rec.eligible[l])
        continue;
      gap = longint'(rec.predicted[l]) - chosen;
      if (gap < 0)
        gap = -gap;
      if (gap == 0)
        return MARGIN_TIE;
      if (gap * 16 <= chosen)
        margin = MARGIN_NEAR;
    end
    return margin;
  endfunction

  // The chosen link is also the eligible link with the least backlog
  function automatic bit least_backlog(desc_rec_t rec);
    for (int l = 0; l < 4; l++)
      if (rec.eligible[l] && rec.backlog_seen[l] < rec.backlog_seen[rec.link_a])
        return 0;
    return 1;
  endfunction

  function automatic int pair_margin(desc_rec_t first, desc_rec_t second);
    int a;
    int b;
    a = decision_margin(first);
    b = decision_margin(second);
    return (a < b) ? a : b;
  endfunction

  // Best eligible link with extra airtime on each link, the lower index
  // winning a tie
  function automatic int best_with(desc_rec_t rec, longint extra [4]);
    int best;
    longint value [4];
    best = -1;
    for (int l = 0; l < 4; l++) begin
      value[l] = longint'(rec.predicted[l]) + extra[l];
      if (value[l] > TIME_MAX)
        value[l] = TIME_MAX;
      if (rec.eligible[l] && (best < 0 || value[l] < value[best]))
        best = l;
    end
    return best;
  endfunction

  function automatic int permille(longint part, longint whole);
    return (whole > 0) ? int'((part * 1000) / whole) : 0;
  endfunction

  // Decision collisions and link-cycle accounting of one window, printed as
  // CLASS lines under the given name
  function automatic void class_report(int w, string name);
    int start;
    int stop;
    int decisions;
    int singles;
    int same_pairs;
    int same_all;
    int same_margin [3];
    int same_least;
    int edges_two;
    int edges_shared;
    int lag_pairs;
    int lag_margin [3];
    int lag_at [OWN_LAG + 1];
    int moved_earlier;
    int moved_own;
    int group [$];
    longint total;
    int sums [LINK_CLASSES];
    string text;

    start = window_starts[w];
    stop = window_ends[w];
    decisions = 0;
    singles = 0;
    same_pairs = 0;
    same_all = 0;
    same_least = 0;
    edges_two = 0;
    edges_shared = 0;
    lag_pairs = 0;
    moved_earlier = 0;
    moved_own = 0;
    for (int m = 0; m < 3; m++) begin
      same_margin[m] = 0;
      lag_margin[m] = 0;
    end
    for (int d = 0; d <= OWN_LAG; d++)
      lag_at[d] = 0;

    // Same-edge pairs of different slices on one link
    for (int i = 0; i <= descs.size(); i++) begin
      if (i < descs.size() && group.size() > 0 && descs[i].edge_n == descs[group[0]].edge_n) begin
        if (single_known(descs[i]))
          group.push_back(i);
        continue;
      end
      if (group.size() >= 2) begin
        bit shared;
        shared = 0;
        edges_two++;
        same_all += group.size() * (group.size() - 1) / 2;
        for (int a = 0; a < group.size(); a++)
          for (int b = a + 1; b < group.size(); b++)
            if (descs[group[a]].link_a == descs[group[b]].link_a) begin
              shared = 1;
              same_pairs++;
              same_margin[pair_margin(descs[group[a]], descs[group[b]])]++;
              if (least_backlog(descs[group[a]]) && least_backlog(descs[group[b]]))
                same_least++;
            end
        if (shared)
          edges_shared++;
      end
      group.delete();
      if (i < descs.size() && descs[i].edge_n >= start && descs[i].edge_n < stop && single_known(descs[i]))
        group.push_back(i);
    end

    // Pairs of one slice on one link within the lag of the broadcast backlog
    for (int i = 0; i < descs.size(); i++) begin
      longint own [4];
      int own_best;
      if (descs[i].edge_n < start || descs[i].edge_n >= stop || descs[i].fate != FATE_SENT)
        continue;
      decisions++;
      if (!single_known(descs[i]))
        continue;
      singles++;

      // The slice's own copies that the backlog did not yet hold
      for (int l = 0; l < 4; l++)
        own[l] = 0;
      for (int j = i - 1; j >= 0 && descs[j].edge_n >= descs[i].edge_n - OWN_LAG; j--)
        if (descs[j].slice == descs[i].slice && descs[j].fate == FATE_SENT) begin
          own[descs[j].link_a] += descs[j].air_a;
          if (descs[j].kind == OUT_DUP)
            own[descs[j].link_b] += descs[j].air_b;
        end
      own_best = best_with(descs[i], own);

      for (int j = i - 1; j >= 0 && descs[j].edge_n >= descs[i].edge_n - OWN_LAG; j--) begin
        longint earlier [4];
        if (descs[j].slice != descs[i].slice || descs[j].edge_n == descs[i].edge_n || !single_known(descs[j])
            || descs[j].link_a != descs[i].link_a)
          continue;
        lag_pairs++;
        lag_at[descs[i].edge_n - descs[j].edge_n]++;
        lag_margin[pair_margin(descs[j], descs[i])]++;
        for (int l = 0; l < 4; l++)
          earlier[l] = 0;
        earlier[descs[i].link_a] = descs[j].air_a;
        if (best_with(descs[i], earlier) != descs[i].link_a)
          moved_earlier++;
        if (own_best != descs[i].link_a)
          moved_own++;
      end
    end

    $display("CLASS %s window start=%0d end=%0d cycles=%0d decisions=%0d singles=%0d", name, start, stop, stop - start,
             decisions, singles);
    $display("CLASS %s same_cycle pairs=%0d possible=%0d tie=%0d near=%0d clear=%0d least_backlog=%0d edges_two_singles=%0d edges_shared_link=%0d",
             name, same_pairs, same_all, same_margin[MARGIN_TIE], same_margin[MARGIN_NEAR], same_margin[MARGIN_CLEAR],
             same_least, edges_two, edges_shared);
    $display("CLASS %s own_lag pairs=%0d tie=%0d near=%0d clear=%0d lag1=%0d lag2=%0d lag3=%0d lag4=%0d lag5=%0d moved_by_earlier=%0d moved_by_own=%0d",
             name, lag_pairs, lag_margin[MARGIN_TIE], lag_margin[MARGIN_NEAR], lag_margin[MARGIN_CLEAR],
             lag_at[1], lag_at[2], lag_at[3], lag_at[4], lag_at[5], moved_earlier, moved_own);

    // Link-cycles
    total = 4 * longint'(stop - start);
    for (int c = 0; c < LINK_CLASSES; c++) begin
      sums[c] = 0;
      for (int l = 0; l < 4; l++)
        sums[c] += class_link[w][l][c];
    end
    $display("CLASS %s link_cycles total=%0d copy=%0d cancel=%0d unasked=%0d closed=%0d beyond=%0d",
             name, total, sums[LINK_COPY], sums[LINK_CANCEL], sums[LINK_UNASKED], sums[LINK_CLOSED], sums[LINK_BEYOND]);
    $display("CLASS %s link_permille copy=%0d cancel=%0d unasked=%0d closed=%0d beyond=%0d",
             name, permille(sums[LINK_COPY], total), permille(sums[LINK_CANCEL], total),
             permille(sums[LINK_UNASKED], total), permille(sums[LINK_CLOSED], total), permille(sums[LINK_BEYOND], total));
    for (int l = 0; l < 4; l++)
      $display("CLASS %s link%0d_cycles copy=%0d cancel=%0d unasked=%0d closed=%0d beyond=%0d",
               name, l, class_link[w][l][LINK_COPY], class_link[w][l][LINK_CANCEL], class_link[w][l][LINK_UNASKED],
               class_link[w][l][LINK_CLOSED], class_link[w][l][LINK_BEYOND]);
    text = "";
    for (int n = 0; n <= 4; n++)
      text = {text, $sformatf(" links%0d=%0d", n, class_asked[w][n])};
    $display("CLASS %s asked_edges%s", name, text);
    text = "";
    for (int n = 0; n <= 4; n++)
      text = {text, $sformatf(" links%0d=%0d", n, permille(class_asked[w][n], stop - start))};
    $display("CLASS %s asked_permille%s", name, text);

    // Every link-cycle falls in exactly one class
    if (sums[LINK_COPY] + sums[LINK_CANCEL] + sums[LINK_UNASKED] + sums[LINK_CLOSED] + sums[LINK_BEYOND] != total)
      fail($sformatf("%s window: link-cycle classes sum to %0d, not %0d", name,
                     sums[LINK_COPY] + sums[LINK_CANCEL] + sums[LINK_UNASKED] + sums[LINK_CLOSED] + sums[LINK_BEYOND],
                     total));
  endfunction

endpackage
