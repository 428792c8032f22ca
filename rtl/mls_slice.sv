// ============================================================================
// mls_slice.sv - descriptor steering slice partition
// ============================================================================

module mls_slice
  import mls_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_mode,
  input  logic                             scan_en,
  input  logic [5:0]                       scan_in,
  output logic [5:0]                       scan_out,

  // descriptors
  input  logic                             desc_valid,
  output logic                             desc_ready,
  input  logic [DESC_BITS-1:0]             desc_data,

  // feedback
  input  logic                             fb_valid,
  output logic                             fb_ready,
  input  logic [FB_BITS-1:0]               fb_data,

  // link state
  input  logic [NUM_LINKS-1:0]             link_up,
  input  logic [NUM_LINKS*4*EDCA_BITS-1:0] edca_delay,
  input  logic [NUM_LINKS*TIME_BITS-1:0]   backlog,

  // decisions
  output logic [NUM_LINKS-1:0]             add_valid,
  output logic [NUM_LINKS*TIME_BITS-1:0]   add_time,
  output logic                             dec_valid,
  output logic [DEC_BITS-1:0]              dec_data,
  input  logic                             dec_release,

  // policy access
  input  logic                             cfg_valid,
  input  logic                             cfg_write,
  input  logic [FLOW_BITS-1:0]             cfg_flow,
  input  logic [31:0]                      cfg_wdata,
  output logic                             cfg_done,
  output logic [31:0]                      cfg_rdata,

  // initialization and test
  input  logic [COST_BITS-1:0]             init_cost,
  input  logic                             bist_run,
  output logic                             bist_done,
  output logic [1:0]                       bist_fail,
  output logic [15:0]                      bist_signature,
  output logic                             busy
);

  localparam int WORD_BITS = NUM_LINKS * COST_BITS;

  localparam logic [2*WORD_BITS-1:0] MARCH_BITS = {32'h0, 32'hFFFF_FFFF, {WORD_BITS{1'b1}}};

  // The scan chains are stitched after placement. Reserved fields of the
  // stream words are not stored.
  logic        unused;
  logic [31:0] policy_word;

  assign scan_out = '0;
  assign unused   = ^{test_mode, scan_in, desc_data[DESC_BITS-1:66], fb_data[FB_BITS-1:42], fb_data[25:10],
                      policy_word[31:11], policy_word[7:5]};

  // ================================================================ input registers
  logic                             reset_q;
  logic                             desc_valid_q;
  logic                             desc_ready_q;
  logic                             fb_valid_q;
  logic [FLOW_BITS-1:0]             fb_flow_q;
  logic [1:0]                       fb_link_q;
  logic [COST_BITS-1:0]             fb_sample_q;
  logic [NUM_LINKS-1:0]             link_up_q;
  logic [NUM_LINKS*4*EDCA_BITS-1:0] edca_q;
  logic [NUM_LINKS*TIME_BITS-1:0]   backlog_q;
  logic                             cfg_valid_q;
  logic                             cfg_write_q;
  logic [FLOW_BITS-1:0]             cfg_flow_q;
  logic [31:0]                      cfg_wdata_q;
  logic [COST_BITS-1:0]             init_cost_q;
  logic                             bist_run_q;

  // stage W
  logic                             w_valid;
  logic [FLOW_BITS-1:0]             w_flow;
  logic [SEQ_BITS-1:0]              w_seq;
  logic [LEN_BITS-1:0]              w_length;
  logic [HANDLE_BITS-1:0]           w_handle;

  always_ff @(posedge clk) begin
    reset_q      <= rst_n;
    desc_valid_q <= desc_valid;
    w_flow       <= desc_data[7:0];
    w_seq        <= desc_data[19:8];
    w_length     <= desc_data[33:20];
    w_handle     <= desc_data[65:34];
    fb_valid_q   <= fb_valid;
    fb_flow_q    <= fb_data[7:0];
    fb_link_q    <= fb_data[9:8];
    fb_sample_q  <= fb_data[41:26];
    link_up_q    <= link_up;
    edca_q       <= edca_delay;
    backlog_q    <= backlog;
    cfg_valid_q  <= cfg_valid;
    cfg_write_q  <= cfg_write;
    cfg_flow_q   <= cfg_flow;
    cfg_wdata_q  <= cfg_wdata;
    init_cost_q  <= init_cost;
    bist_run_q   <= bist_run;
  end

  // ready in the transfer cycle
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      desc_ready_q <= 1'b0;
    end else begin
      desc_ready_q <= desc_ready;
    end
  end

  assign w_valid = desc_valid_q && desc_ready_q;

  // ================================================================ mode and sweep
  logic                 running;
  logic                 clear;
  logic                 sweep_write;
  logic [FLOW_BITS-1:0] sweep_address;

  mls_slice_sweep u_sweep (
    .clk      (clk),
    .rst_n    (reset_q),
    .bist_run (bist_run_q),
    .running  (running),
    .clear    (clear),
    .writing  (sweep_write),
    .address  (sweep_address)
  );

  // ================================================================ macros
  logic                 cost_ce;
  logic                 cost_we;
  logic [FLOW_BITS-1:0] cost_addr;
  logic [WORD_BITS-1:0] cost_wdata;
  logic [WORD_BITS-1:0] cost_rdata;
  logic                 policy_ce;
  logic                 policy_we;
  logic [FLOW_BITS-1:0] policy_addr;
  logic [31:0]          policy_wdata;
  logic [31:0]          policy_rdata;

  // feedback and policy requests
  logic                 miss_ce;
  logic                 miss_we;
  logic [FLOW_BITS-1:0] miss_addr;
  logic [WORD_BITS-1:0] miss_wdata;
  logic                 access_ce;
  logic                 access_we;
  logic [FLOW_BITS-1:0] access_addr;
  logic [31:0]          access_wdata;

  // March engine
  logic                 march_done;
  logic [1:0]           march_fail;
  logic [15:0]          march_signature;
  logic                 march_sel;
  logic                 march_ce;
  logic                 march_we;
  logic [7:0]           march_addr;
  logic [WORD_BITS-1:0] march_wdata;

  // Every descriptor reads both macros straight from its W register. The
  // other requesters use only the cycles in which W is empty.
  assign cost_ce    = w_valid || sweep_write || miss_ce;
  assign cost_we    = !w_valid && (sweep_write || miss_we);
  assign cost_addr  = w_valid ? w_flow : (sweep_write ? sweep_address : miss_addr);
  assign cost_wdata = sweep_write ? {NUM_LINKS{init_cost_q}} : miss_wdata;

  assign policy_ce    = w_valid || sweep_write || access_ce;
  assign policy_we    = !w_valid && (sweep_write || access_we);
  assign policy_addr  = w_valid ? w_flow : (sweep_write ? sweep_address : access_addr);
  assign policy_wdata = sweep_write ? POLICY_RST : access_wdata;

  mls_sram_256x64 u_cost (
    .clk        (clk),
    .scan_en    (scan_en),
    .ce         (cost_ce),
    .we         (cost_we),
    .addr       (cost_addr),
    .wdata      (cost_wdata),
    .rdata      (cost_rdata),
    .bist_sel   (march_sel),
    .bist_ce    (march_ce),
    .bist_we    (march_we),
    .bist_addr  (march_addr),
    .bist_wdata (march_wdata)
  );

  mls_sram_256x32 u_policy (
    .clk        (clk),
    .scan_en    (scan_en),
    .ce         (policy_ce),
    .we         (policy_we),
    .addr       (policy_addr),
    .wdata      (policy_wdata),
    .rdata      (policy_rdata),
    .bist_sel   (march_sel),
    .bist_ce    (march_ce),
    .bist_we    (march_we),
    .bist_addr  (march_addr),
    .bist_wdata (march_wdata[31:0])
  );

  mls_march #(
    .NUM        (2),
    .WIDTH      (WORD_BITS),
    .VALID_BITS (MARCH_BITS)
  ) u_march (
    .clk       (clk),
    .rst_n     (reset_q),
    .run       (bist_run_q),
    .done      (march_done),
    .fail      (march_fail),
    .signature (march_signature),
    .sel       (march_sel),
    .ce        (march_ce),
    .we        (march_we),
    .addr      (march_addr),
    .wdata     (march_wdata),
    .rdata     ({32'h0, policy_rdata, cost_rdata})
  );

  assign bist_done      = march_done;
  assign bist_fail      = march_fail;
  assign bist_signature = march_signature;

  // ================================================================ forwarding window
  logic [FWD_DEPTH-1:0]           desc_match;
  logic [FWD_DEPTH-1:0]           r_select;
  logic [WORD_BITS-1:0]           window_word;
  logic [FLOW_BITS-1:0]           lookup_flow;
  logic [FWD_DEPTH-1:0]           lookup_match;
  logic [FWD_DEPTH-1:0]           read_select;
  logic [WORD_BITS-1:0]           read_word;
  logic [FLOW_BITS-1:0]           read_tag;
  logic                           read_used;
  logic [FWD_DEPTH-1:0]           tag_write;
  logic [FLOW_BITS-1:0]           tag_data;
  logic [FWD_DEPTH*NUM_LINKS-1:0] lane_write;
  logic [WORD_BITS-1:0]           lane_data;

  mls_slice_window u_window (
    .clk         (clk),
    .rst_n       (reset_q),
    .scan_en     (scan_en),
    .clear       (clear),
    .desc_flow   (w_flow),
    .desc_match  (desc_match),
    .desc_select (r_select),
    .desc_word   (window_word),
    .fb_flow     (lookup_flow),
    .fb_match    (lookup_match),
    .fb_select   (read_select),
    .fb_word     (read_word),
    .fb_tag      (read_tag),
    .fb_used     (read_used),
    .tag_write   (tag_write),
    .tag_data    (tag_data),
    .lane_write  (lane_write),
    .lane_data   (lane_data)
  );

  // ================================================================ feedback
  logic                 miss_hold;
  logic                 feedback_busy;
  logic [WORD_BITS-1:0] f_cost;

  mls_slice_feedback u_feedback (
    .clk          (clk),
    .rst_n        (reset_q),
    .scan_en      (scan_en),
    .running      (running),
    .clear        (clear),
    .word_valid   (fb_valid_q),
    .word_flow    (fb_flow_q),
    .word_link    (fb_link_q),
    .word_sample  (fb_sample_q),
    .fb_ready     (fb_ready),
    .lookup_flow  (lookup_flow),
    .lookup_match (lookup_match),
    .read_select  (read_select),
    .read_word    (read_word),
    .read_tag     (read_tag),
    .read_used    (read_used),
    .tag_write    (tag_write),
    .tag_data     (tag_data),
    .lane_write   (lane_write),
    .lane_data    (lane_data),
    .macro_rdata  (cost_rdata),
    .fetched_word (f_cost),
    .macro_ce     (miss_ce),
    .macro_we     (miss_we),
    .macro_addr   (miss_addr),
    .macro_wdata  (miss_wdata),
    .hold_desc    (miss_hold),
    .busy         (feedback_busy)
  );

  // ================================================================ policy access
  logic                 r_valid;
  logic [FLOW_BITS-1:0] r_flow;
  logic                 bypass_hit;
  logic [31:0]          bypass_data;
  logic                 access_hold;
  logic                 access_busy;

  mls_slice_policy u_policy_port (
    .clk         (clk),
    .rst_n       (reset_q),
    .scan_en     (scan_en),
    .running     (running),
    .cfg_valid   (cfg_valid_q),
    .cfg_write   (cfg_write_q),
    .cfg_flow    (cfg_flow_q),
    .cfg_wdata   (cfg_wdata_q),
    .cfg_done    (cfg_done),
    .cfg_rdata   (cfg_rdata),
    .slot_free   (!w_valid),
    .bypass_flow (r_flow),
    .bypass_hit  (bypass_hit),
    .bypass_data (bypass_data),
    .hold_desc   (access_hold),
    .macro_ce    (access_ce),
    .macro_we    (access_we),
    .macro_addr  (access_addr),
    .macro_wdata (access_wdata),
    .macro_rdata (policy_rdata),
    .busy        (access_busy)
  );

  // ================================================================ stage R
  // tags compared from W, data muxed after R
  logic                   r_hit;
  logic [SEQ_BITS-1:0]    r_seq;
  logic [LEN_BITS-1:0]    r_length;
  logic [HANDLE_BITS-1:0] r_handle;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      r_valid <= 1'b0;
      r_hit   <= 1'b0;
    end else begin
      r_valid <= w_valid;
      r_hit   <= w_valid && (desc_match != '0);
    end
  end

  always_ff @(posedge clk) begin
    r_select <= desc_match;
    r_flow   <= w_flow;
    r_seq    <= w_seq;
    r_length <= w_length;
    r_handle <= w_handle;
  end

  // ================================================================ stage F
  logic                   f_valid;
  logic [NUM_LINKS-1:0]   f_allowed;
  logic                   f_critical;
  logic [2:0]             f_tid;
  logic [FLOW_BITS-1:0]   f_flow;
  logic [SEQ_BITS-1:0]    f_seq;
  logic [LEN_BITS-1:0]    f_length;
  logic [HANDLE_BITS-1:0] f_handle;

  assign policy_word = bypass_hit ? bypass_data : policy_rdata;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      f_valid <= 1'b0;
    end else begin
      f_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    f_cost     <= r_hit ? window_word : cost_rdata;
    f_allowed  <= policy_word[3:0];
    f_critical <= policy_word[4];
    f_tid      <= policy_word[10:8];
    f_flow     <= r_flow;
    f_seq      <= r_seq;
    f_length   <= r_length;
    f_handle   <= r_handle;
  end

  // ================================================================ stages M1 to A
  logic                           a_valid;
  logic [NUM_LINKS-1:0]           a_eligible;
  logic                           a_critical;
  logic [NUM_LINKS*TIME_BITS-1:0] a_predicted;
  logic [NUM_LINKS*TIME_BITS-1:0] a_airtime;
  logic [FLOW_BITS-1:0]           a_flow;
  logic [SEQ_BITS-1:0]            a_seq;
  logic [LEN_BITS-1:0]            a_length;
  logic [HANDLE_BITS-1:0]         a_handle;
  logic                           predict_busy;

  mls_slice_predict u_predict (
    .clk         (clk),
    .rst_n       (reset_q),
    .f_valid     (f_valid),
    .f_cost      (f_cost),
    .f_allowed   (f_allowed),
    .f_critical  (f_critical),
    .f_tid       (f_tid),
    .f_flow      (f_flow),
    .f_seq       (f_seq),
    .f_length    (f_length),
    .f_handle    (f_handle),
    .link_up     (link_up_q),
    .edca_delay  (edca_q),
    .backlog     (backlog_q),
    .a_valid     (a_valid),
    .a_eligible  (a_eligible),
    .a_critical  (a_critical),
    .a_predicted (a_predicted),
    .a_airtime   (a_airtime),
    .a_flow      (a_flow),
    .a_seq       (a_seq),
    .a_length    (a_length),
    .a_handle    (a_handle),
    .busy        (predict_busy)
  );

  // ================================================================ stages S and O
  logic dropped;
  logic select_busy;

  mls_slice_select u_select (
    .clk         (clk),
    .rst_n       (reset_q),
    .scan_en     (scan_en),
    .clear       (clear),
    .a_valid     (a_valid),
    .a_eligible  (a_eligible),
    .a_critical  (a_critical),
    .a_predicted (a_predicted),
    .a_airtime   (a_airtime),
    .a_flow      (a_flow),
    .a_seq       (a_seq),
    .a_length    (a_length),
    .a_handle    (a_handle),
    .add_valid   (add_valid),
    .add_time    (add_time),
    .dropped     (dropped),
    .dec_valid   (dec_valid),
    .dec_data    (dec_data),
    .busy        (select_busy)
  );

  // ================================================================ credit and ready
  mls_slice_credit u_credit (
    .clk         (clk),
    .rst_n       (reset_q),
    .open        (running && !miss_hold && !access_hold),
    .accepted    (w_valid),
    .dropped     (dropped),
    .release_pin (dec_release),
    .desc_ready  (desc_ready)
  );

  // ================================================================ busy
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      busy <= 1'b1;
    end else begin
      busy <= !running || w_valid || r_valid || f_valid || predict_busy || select_busy
           || feedback_busy || access_busy;
    end
  end

endmodule
