// ============================================================================
// mls_xbar.sv - output FIFOs, crossbar and output registers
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

  output logic                               idle
);

  localparam int ENTRY_BITS = DEC_BITS - 1;
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);

  // ---------------------------------------------------------------- input registers
  logic [NUM_SLICES-1:0]                input_valid;
  logic [NUM_SLICES-1:0][DEC_BITS-1:0]  input_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= '0;
    end else begin
      input_valid <= dec_valid;
    end
  end

  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_input
    always_ff @(posedge clk) begin
      if (dec_valid[k]) begin
        input_data[k] <= dec_data[k];
      end
    end

    assign drop[k] = input_valid[k] && input_data[k][1:0] == KIND_DROP;
  end

  // ---------------------------------------------------------------- output FIFOs
  logic [NUM_SLICES-1:0]                  fifo_push;
  logic [NUM_SLICES-1:0]                  fifo_pop;
  logic [NUM_SLICES-1:0]                  head_valid;
  logic [NUM_SLICES-1:0][ENTRY_BITS-1:0]  head_entry;
  logic [NUM_SLICES-1:0][DEC_BITS-1:0]    head;
  logic [NUM_SLICES-1:0][COUNT_BITS-1:0]  fifo_count;

  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_fifo
    assign fifo_push[k] = input_valid[k] && input_data[k][1:0] != KIND_DROP;

    mls_fifo #(
      .WIDTH      (ENTRY_BITS),
      .DEPTH      (FIFO_DEPTH),
      .EARLY_BITS (5)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (fifo_push[k]),
      .push_data  ({input_data[k][DEC_BITS-1:2], input_data[k][0]}),
      .pop        (fifo_pop[k]),
      .head_valid (head_valid[k]),
      .head_data  (head_entry[k]),
      .count      (fifo_count[k])
    );

    assign head[k] = {head_entry[k][ENTRY_BITS-1:1], 1'b0, head_entry[k][0]};
  end

  // ---------------------------------------------------------------- head decode
  logic [NUM_SLICES-1:0][3:0]                        need;
  logic [NUM_SLICES-1:0][NUM_LINKS-1:0][OUT_BITS-1:0] copy_word;

  always_comb begin
    for (int k = 0; k < NUM_SLICES; k++) begin
      logic       duplicate;
      logic [1:0] first;
      logic [1:0] second;

      duplicate = head[k][0];
      first     = head[k][3:2];
      second    = head[k][5:4];

      need[k]         = '0;
      need[k][first]  = 1'b1;
      need[k][second] = need[k][second] | duplicate;

      for (int l = 0; l < NUM_LINKS; l++) begin
        logic is_first;

        is_first = (first == 2'(l));

        copy_word[k][l]          = '0;
        copy_word[k][l][1:0]     = duplicate ? KIND_DUP : KIND_SINGLE;
        copy_word[k][l][3:2]     = duplicate ? (is_first ? second : first) : 2'd0;
        copy_word[k][l][13:4]    = {2'(k), head[k][13:6]};
        copy_word[k][l][25:14]   = head[k][25:14];
        copy_word[k][l][39:26]   = head[k][39:26];
        copy_word[k][l][71:40]   = head[k][71:40];
        copy_word[k][l][91:72]   = is_first ? head[k][91:72] : head[k][111:92];
      end
    end
  end

  // ---------------------------------------------------------------- cancel words
  logic [NUM_LINKS-1:0][OUT_BITS-1:0] cancel_word;

  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      cancel_word[l]        = '0;
      cancel_word[l][1:0]   = KIND_CANCEL;
      cancel_word[l][13:4]  = cancel_data[l][21:12];
      cancel_word[l][25:14] = cancel_data[l][11:0];
    end
  end

  // ---------------------------------------------------------------- allocation
  // The ready inputs arrive late in the cycle. The allocation is evaluated
  // for all 16 sets of free links from registers alone, and the ready inputs
  // only select one outcome.
  logic [1:0]                              turn;
  logic [NUM_LINKS-1:0]                    cancel_turn;
  logic [NUM_LINKS-1:0]                    stop;
  logic [NUM_LINKS-1:0]                    free;
  logic [15:0]                             hit;
  logic [15:0][NUM_LINKS-1:0]              outcome_cancel;
  logic [15:0][NUM_SLICES-1:0]             outcome_grant;
  logic [15:0][NUM_LINKS-1:0][NUM_SLICES-1:0] outcome_source;
  logic [15:0]                             outcome_advance;
  logic [NUM_LINKS-1:0]                    cancel_load;
  logic [NUM_SLICES-1:0]                   grant;
  logic [NUM_LINKS-1:0][NUM_SLICES-1:0]    source;
  logic                                    advance;

  for (genvar c = 0; c < 16; c++) begin : g_outcome
    mls_xbar_arbiter u_arbiter (
      .free         (4'(c)),
      .turn         (turn),
      .head_valid   (head_valid),
      .need         (need),
      .cancel_valid (cancel_valid),
      .cancel_turn  (cancel_turn),
      .stop         (stop),
      .cancel_load  (outcome_cancel[c]),
      .grant        (outcome_grant[c]),
      .source       (outcome_source[c]),
      .advance      (outcome_advance[c])
    );

    assign hit[c] = (free == 4'(c));
  end

  assign free = ~out_valid | out_ready;

  always_comb begin
    cancel_load = '0;
    grant       = '0;
    source      = '0;
    advance     = 1'b0;
    for (int c = 0; c < 16; c++) begin
      cancel_load = cancel_load | (outcome_cancel[c] & {NUM_LINKS{hit[c]}});
      grant       = grant | (outcome_grant[c] & {NUM_SLICES{hit[c]}});
      source      = source | (outcome_source[c] & {NUM_LINKS*NUM_SLICES{hit[c]}});
      advance     = advance | (outcome_advance[c] & hit[c]);
    end
  end

  assign cancel_pop = cancel_load;
  assign fifo_pop   = grant;

  // ---------------------------------------------------------------- turns
  logic [NUM_LINKS-1:0] copy_load;

  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      copy_load[l] = (source[l] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn        <= '0;
      cancel_turn <= '1;
    end else begin
      if (advance) begin
        turn <= turn + 2'd1;
      end

      for (int l = 0; l < NUM_LINKS; l++) begin
        if (cancel_load[l]) begin
          cancel_turn[l] <= 1'b0;
        end else if (copy_load[l]) begin
          cancel_turn[l] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    stop <= out_stop;
  end

  // ---------------------------------------------------------------- output registers
  // Each output register is clocked whenever it is free and takes the
  // selected word, which is 0 when nothing is loaded. The late ready input
  // then reaches only the clock gate and never the 104 data inputs.
  logic [NUM_LINKS-1:0][OUT_BITS-1:0] load_word;
  logic [NUM_LINKS-1:0]               output_clock;

  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      load_word[l] = cancel_load[l] ? cancel_word[l] : '0;
      for (int k = 0; k < NUM_SLICES; k++) begin
        if (source[l][k]) begin
          load_word[l] = load_word[l] | copy_word[k][l];
        end
      end
    end
  end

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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_release <= '0;
      cancel_sent <= '0;
    end else begin
      dec_release <= grant;
      for (int l = 0; l < NUM_LINKS; l++) begin
        cancel_sent[l] <= out_valid[l] && out_ready[l] && out_data[l][1:0] == KIND_CANCEL;
      end
    end
  end

  // ---------------------------------------------------------------- idle
  always_comb begin
    idle = (input_valid == '0) && (out_valid == '0);
    for (int k = 0; k < NUM_SLICES; k++) begin
      idle = idle && (fifo_count[k] == '0);
    end
  end

endmodule
