// ============================================================================
// mls_xbar.sv - decision buffers, crossbar and output registers
// ============================================================================

module mls_xbar
  import mls_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic [NUM_SLICES-1:0]              dec_valid,
  input  logic [NUM_SLICES-1:0][DEC_BITS-1:0] dec_data,
  output logic [NUM_SLICES-1:0]              dec_release,
  output logic [NUM_SLICES-1:0]              drop,

  input  logic [NUM_LINKS-1:0]               cancel_valid,
  input  logic [NUM_LINKS-1:0][21:0]         cancel_data,
  output logic [NUM_LINKS-1:0]               cancel_pop,

  output logic [NUM_LINKS-1:0]               out_valid,
  input  logic [NUM_LINKS-1:0]               out_ready,
  input  logic [NUM_LINKS-1:0]               out_stop,
  output logic [NUM_LINKS-1:0][OUT_BITS-1:0] out_data,
  output logic [NUM_LINKS-1:0]               cancel_sent,
  output logic [NUM_LINKS-1:0]               withdrawn_valid,
  output logic [NUM_LINKS-1:0][TIME_BITS-1:0] withdrawn_time,

  output logic                               idle
);

  localparam int ENTRY_BITS = DEC_RESTART - 1;
  localparam int LOOKAHEAD  = 4;
  localparam int QUEUE      = FIFO_DEPTH - LOOKAHEAD;
  localparam int COUNT_BITS = $clog2(QUEUE + 1);

  // ---------------------------------------------------------------- queues
  // The queue takes a decision straight from the slice, so it also serves
  // as the input register, and it holds the buffer's entries behind the
  // look-ahead. Look-ahead and queue together hold the 12 decisions that
  // the slice's credit allows.
  logic [NUM_SLICES-1:0]                  queue_push;
  logic [NUM_SLICES-1:0]                  queue_pop;
  logic [NUM_SLICES-1:0]                  queue_valid;
  logic [NUM_SLICES-1:0][ENTRY_BITS-1:0]  queue_head;
  logic [NUM_SLICES-1:0][COUNT_BITS-1:0]  queue_count;

  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_queue
    assign queue_push[k] = dec_valid[k] && dec_data[k][1:0] != KIND_DROP;

    mls_fifo #(
      .WIDTH      (ENTRY_BITS),
      .DEPTH      (QUEUE)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (queue_push[k]),
      .push_data  ({dec_data[k][DEC_RESTART-1:2], dec_data[k][0]}),
      .pop        (queue_pop[k]),
      .head_valid (queue_valid[k]),
      .head_data  (queue_head[k]),
      .count      (queue_count[k])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop <= '0;
    end else begin
      for (int k = 0; k < NUM_SLICES; k++) begin
        drop[k] <= dec_valid[k] && dec_data[k][1:0] == KIND_DROP;
      end
    end
  end

  // ---------------------------------------------------------------- look-ahead state
  // A look-ahead entry keeps the decision without its kind field and the
  // restart bit, which only the tracker reads, and the duplicate bit beside
  // it.
  logic [NUM_SLICES-1:0][LOOKAHEAD-1:0]                  entry_valid;
  logic [NUM_SLICES-1:0][LOOKAHEAD-1:0]                  first_pending;
  logic [NUM_SLICES-1:0][LOOKAHEAD-1:0]                  second_pending;
  logic [NUM_SLICES-1:0][LOOKAHEAD-1:0][DEC_RESTART-1:2] entry_decision;
  logic [NUM_SLICES-1:0][LOOKAHEAD-1:0]                  entry_duplicate;

  // ---------------------------------------------------------------- look-ahead decode
  logic [NUM_SLICES-1:0][NUM_LINKS-1:0][LOOKAHEAD-1:0] holds;
  logic [NUM_SLICES-1:0][NUM_LINKS-1:0][LOOKAHEAD-1:0] candidate;
  logic [NUM_SLICES-1:0][NUM_LINKS-1:0]             ask;
  logic [NUM_LINKS-1:0]                             link_asked;

  always_comb begin
    link_asked = '0;
    for (int k = 0; k < NUM_SLICES; k++) begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        logic older;

        older = 1'b0;
        for (int i = 0; i < LOOKAHEAD; i++) begin
          holds[k][l][i]     = (first_pending[k][i] && entry_decision[k][i][3:2] == 2'(l))
                            || (second_pending[k][i] && entry_decision[k][i][5:4] == 2'(l));
          candidate[k][l][i] = holds[k][l][i] && !older;
          older              = older || holds[k][l][i];
        end

        ask[k][l]     = older;
        link_asked[l] = link_asked[l] || older;
      end
    end
  end

  // ---------------------------------------------------------------- link choice
  // Every decision below assumes that the link's output register is free.
  // The late ready input then only gates the output register's clock and the
  // control updates, and never reaches the data path.
  logic [NUM_LINKS-1:0]                             cancel_turn;
  logic [NUM_LINKS-1:0]                             stop;
  logic [NUM_LINKS-1:0]                             free;
  logic [NUM_LINKS-1:0][1:0]                        next_slice;
  logic [NUM_LINKS-1:0]                             cancel_choice;
  logic [NUM_LINKS-1:0]                             copy_choice;
  logic [NUM_LINKS-1:0][1:0]                        chosen_slice;
  logic [NUM_LINKS-1:0][NUM_SLICES-1:0][LOOKAHEAD-1:0] source;

  assign free = ~out_valid | out_ready;

  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      logic [NUM_SLICES-1:0] pick;
      logic                  found;
      logic [1:0]            slice;

      cancel_choice[l] = cancel_valid[l] && (cancel_turn[l] || stop[l] || !link_asked[l]);
      copy_choice[l]   = !cancel_choice[l] && !stop[l] && link_asked[l];

      pick            = '0;
      found           = 1'b0;
      chosen_slice[l] = next_slice[l];
      for (int p = 0; p < NUM_SLICES; p++) begin
        slice = next_slice[l] + 2'(p);
        if (!found && ask[slice][l]) begin
          pick[slice]     = 1'b1;
          chosen_slice[l] = slice;
          found           = 1'b1;
        end
      end

      for (int k = 0; k < NUM_SLICES; k++) begin
        source[l][k] = (copy_choice[l] && pick[k]) ? candidate[k][l] : '0;
      end
    end
  end

  // ---------------------------------------------------------------- withdrawals
  // The cancel's slice is selected first, so that each link compares flow
  // and sequence number against four entries only.
  logic [NUM_LINKS-1:0][LOOKAHEAD-1:0]                 withdraw;
  logic [NUM_LINKS-1:0][NUM_SLICES-1:0][LOOKAHEAD-1:0] withdrawn;

  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      logic [1:0]  slice;
      logic [19:0] key;
      logic        older;
      logic        match;

      slice = cancel_data[l][21:20];
      key   = {cancel_data[l][11:0], cancel_data[l][19:12]};
      older = 1'b0;
      for (int i = 0; i < LOOKAHEAD; i++) begin
        match          = holds[slice][l][i] && entry_decision[slice][i][25:6] == key;
        withdraw[l][i] = match && !older;
        older          = older || match;
      end

      for (int k = 0; k < NUM_SLICES; k++) begin
        withdrawn[l][k] = (cancel_choice[l] && slice == 2'(k)) ? withdraw[l] : '0;
      end
    end
  end

  // ---------------------------------------------------------------- copies taken
  logic [NUM_SLICES-1:0][LOOKAHEAD-1:0] clear_first;
  logic [NUM_SLICES-1:0][LOOKAHEAD-1:0] clear_second;

  always_comb begin
    for (int k = 0; k < NUM_SLICES; k++) begin
      for (int i = 0; i < LOOKAHEAD; i++) begin
        clear_first[k][i]  = 1'b0;
        clear_second[k][i] = 1'b0;
        for (int l = 0; l < NUM_LINKS; l++) begin
          logic take;

          take = free[l] && (source[l][k][i] || withdrawn[l][k][i]);
          clear_first[k][i]  = clear_first[k][i]  || (take && entry_decision[k][i][3:2] == 2'(l));
          clear_second[k][i] = clear_second[k][i] || (take && entry_decision[k][i][5:4] == 2'(l));
        end
      end
    end
  end

  // ---------------------------------------------------------------- look-ahead
  // Removal looks at registered pending bits only. This edge's clears follow
  // an entry to its new position when the entries behind a removal move up,
  // and the queue head fills the first free position.
  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_lookahead
    logic [LOOKAHEAD-1:0] shift;
    logic [LOOKAHEAD-1:0] fill;
    logic [LOOKAHEAD-1:0] valid_next;
    logic [LOOKAHEAD-1:0] first_next;
    logic [LOOKAHEAD-1:0] second_next;
    logic [LOOKAHEAD-1:0] entry_clock;

    // oldest finished entry
    always_comb begin
      logic found;

      found = 1'b0;
      for (int i = 0; i < LOOKAHEAD; i++) begin
        found    = found || (entry_valid[k][i] && !first_pending[k][i] && !second_pending[k][i]);
        shift[i] = found;
      end
    end

    // collapse, then fill from the queue
    always_comb begin
      logic [LOOKAHEAD:0]   valid_after;
      logic [LOOKAHEAD:0]   first_after;
      logic [LOOKAHEAD:0]   second_after;
      logic [LOOKAHEAD-1:0] valid_kept;
      logic              ahead;

      valid_after  = {1'b0, entry_valid[k]};
      first_after  = {1'b0, first_pending[k] & ~clear_first[k]};
      second_after = {1'b0, second_pending[k] & ~clear_second[k]};

      for (int i = 0; i < LOOKAHEAD; i++) begin
        valid_kept[i]  = shift[i] ? valid_after[i+1]  : valid_after[i];
        first_next[i]  = shift[i] ? first_after[i+1]  : first_after[i];
        second_next[i] = shift[i] ? second_after[i+1] : second_after[i];
      end

      ahead = 1'b1;
      for (int i = 0; i < LOOKAHEAD; i++) begin
        fill[i]       = queue_valid[k] && ahead && !valid_kept[i];
        valid_next[i] = valid_kept[i] || fill[i];
        ahead         = valid_kept[i];
        if (fill[i]) begin
          first_next[i]  = 1'b1;
          second_next[i] = queue_head[k][0];
        end
      end

      queue_pop[k] = queue_valid[k] && !valid_kept[LOOKAHEAD-1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[k]    <= '0;
        first_pending[k]  <= '0;
        second_pending[k] <= '0;
      end else begin
        entry_valid[k]    <= valid_next;
        first_pending[k]  <= first_next;
        second_pending[k] <= second_next;
      end
    end

    // entry data, clocked only when it changes
    for (genvar i = 0; i < LOOKAHEAD; i++) begin : g_entry
      logic                   enable;
      logic [DEC_RESTART-1:2] decision_next;
      logic                   duplicate_next;
      logic [DEC_RESTART-1:2] stored_decision;
      logic                   stored_duplicate;

      if (i == LOOKAHEAD - 1) begin : g_last
        assign enable         = fill[i];
        assign decision_next  = queue_head[k][ENTRY_BITS-1:1];
        assign duplicate_next = queue_head[k][0];
      end else begin : g_inner
        assign enable         = fill[i] || (shift[i] && entry_valid[k][i+1]);
        assign decision_next  = fill[i] ? queue_head[k][ENTRY_BITS-1:1] : entry_decision[k][i+1];
        assign duplicate_next = fill[i] ? queue_head[k][0] : entry_duplicate[k][i+1];
      end

      mls_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gclk        (entry_clock[i])
      );

      always_ff @(posedge entry_clock[i]) begin
        stored_decision  <= decision_next;
        stored_duplicate <= duplicate_next;
      end

      assign entry_decision[k][i]  = stored_decision;
      assign entry_duplicate[k][i] = stored_duplicate;
    end
  end

  // ---------------------------------------------------------------- output words
  // Each link takes an AND-OR of the look-ahead entries by its one-hot source,
  // which is 0 when nothing is loaded. The airtime multiplexer also serves
  // the copy that a cancel withdraws, since a link never loads a copy and a
  // cancel at once, and its output is masked from cancel words.
  logic [NUM_LINKS-1:0][OUT_BITS-1:0]  load_word;
  logic [NUM_LINKS-1:0][TIME_BITS-1:0] airtime;

  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      load_word[l] = '0;
      if (cancel_choice[l]) begin
        load_word[l][1:0]   = KIND_CANCEL;
        load_word[l][13:4]  = cancel_data[l][21:12];
        load_word[l][25:14] = cancel_data[l][11:0];
      end
      if (copy_choice[l]) begin
        load_word[l][13:12] = chosen_slice[l];
      end

      airtime[l] = '0;

      for (int k = 0; k < NUM_SLICES; k++) begin
        for (int i = 0; i < LOOKAHEAD; i++) begin
          logic [DEC_RESTART-1:2] decision;
          logic                   duplicate;
          logic [OUT_BITS-1:0]    copy;

          decision  = entry_decision[k][i];
          duplicate = entry_duplicate[k][i];

          // The two links of a duplicate differ, so the partner is the one
          // that is not this link.
          copy          = '0;
          copy[0]       = duplicate;
          copy[3:2]     = duplicate ? (decision[3:2] ^ decision[5:4] ^ 2'(l)) : 2'd0;
          copy[11:4]    = decision[13:6];
          copy[25:14]   = decision[25:14];
          copy[39:26]   = decision[39:26];
          copy[71:40]   = decision[71:40];

          if (source[l][k][i]) begin
            load_word[l] = load_word[l] | copy;
          end

          if (source[l][k][i] || withdrawn[l][k][i]) begin
            airtime[l] = airtime[l]
                       | ((decision[3:2] == 2'(l)) ? decision[91:72] : decision[111:92]);
          end
        end
      end

      if (copy_choice[l]) begin
        load_word[l][91:72] = airtime[l];
      end
    end
  end

  // ---------------------------------------------------------------- turns
  logic [NUM_LINKS-1:0] cancel_load;
  logic [NUM_LINKS-1:0] copy_load;

  assign cancel_load = free & cancel_choice;
  assign copy_load   = free & copy_choice;
  assign cancel_pop  = cancel_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel_turn <= '1;
      next_slice  <= '0;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        if (cancel_load[l]) begin
          cancel_turn[l] <= 1'b0;
        end else if (copy_load[l]) begin
          cancel_turn[l] <= 1'b1;
          next_slice[l]  <= chosen_slice[l] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    stop <= out_stop;
  end

  // ---------------------------------------------------------------- withdrawn airtime
  // Only the valid bit waits for the output register to be free, so that the
  // late ready stays off the airtime.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      withdrawn_valid <= '0;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        withdrawn_valid[l] <= cancel_load[l] && withdraw[l] != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      if (cancel_choice[l]) begin
        withdrawn_time[l] <= airtime[l];
      end
    end
  end

  // ---------------------------------------------------------------- output registers
  logic [NUM_LINKS-1:0] output_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= cancel_load | copy_load | (out_valid & ~out_ready);
    end
  end

  // The reserved top bits of an output word are always 0, so they are tied
  // at the port rather than registered.
  localparam int USED_BITS = 92;

  for (genvar l = 0; l < NUM_LINKS; l++) begin : g_output
    logic [USED_BITS-1:0] word;

    mls_clock_gate u_gate (
      .clk         (clk),
      .enable      (free[l]),
      .test_enable (scan_en),
      .gclk        (output_clock[l])
    );

    always_ff @(posedge output_clock[l]) begin
      word <= load_word[l][USED_BITS-1:0];
    end

    assign out_data[l] = {(OUT_BITS - USED_BITS)'(0), word};
  end

  // ---------------------------------------------------------------- releases
  // A decision is released at the edge at which its last copy is loaded or
  // withdrawn. Decisions of one slice that finish together are released one
  // per edge, and the rest wait in a count. The count and this edge's
  // finishing entries never exceed four together, because each finished
  // decision not yet released still has an entry in the look-ahead.
  //
  // The count is kept one edge behind to keep the adder off the ready
  // inputs and the clears. The entries that finish at an edge are registered
  // as they are, and are added in the following cycle, less the release made
  // at that edge.
  logic [NUM_SLICES-1:0][LOOKAHEAD-1:0] finishing;
  logic [NUM_SLICES-1:0][LOOKAHEAD-1:0] finished;
  logic [NUM_SLICES-1:0][2:0]           waiting;
  logic [NUM_SLICES-1:0][2:0]           unreleased;

  always_comb begin
    for (int k = 0; k < NUM_SLICES; k++) begin
      finishing[k] = (first_pending[k] | second_pending[k])
                   & ~(first_pending[k] & ~clear_first[k])
                   & ~(second_pending[k] & ~clear_second[k]);

      unreleased[k] = waiting[k] - 3'(dec_release[k]);
      for (int i = 0; i < LOOKAHEAD; i++) begin
        unreleased[k] = unreleased[k] + 3'(finished[k][i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_release <= '0;
      finished    <= '0;
      waiting     <= '0;
      cancel_sent <= '0;
    end else begin
      for (int k = 0; k < NUM_SLICES; k++) begin
        dec_release[k] <= unreleased[k] != '0 || finishing[k] != '0;
      end
      finished <= finishing;
      waiting  <= unreleased;

      for (int l = 0; l < NUM_LINKS; l++) begin
        cancel_sent[l] <= out_valid[l] && out_ready[l] && out_data[l][1:0] == KIND_CANCEL;
      end
    end
  end

  // ---------------------------------------------------------------- idle
  always_comb begin
    idle = (drop == '0) && (out_valid == '0) && (entry_valid == '0);
    for (int k = 0; k < NUM_SLICES; k++) begin
      idle = idle && (queue_count[k] == '0);
    end
  end

endmodule
