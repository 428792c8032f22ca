// ============================================================================
// mls_core_ctrl.sv - core sweep, port opening and BIST sequence
// ============================================================================

module mls_core_ctrl
  import mls_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             bist_run,
  input  logic                             drained,
  input  logic [NUM_SLICES-1:0]            slice_busy,
  input  logic [NUM_SLICES-1:0]            slice_bist_done,
  input  logic [NUM_SLICES-1:0][1:0]       slice_bist_fail,
  input  logic [NUM_SLICES-1:0][15:0]      slice_bist_signature,
  input  logic                             march_done,
  input  logic [NUM_SLICES-1:0]            march_fail,
  input  logic [15:0]                      march_signature,

  output logic                             ports_open,
  output logic                             status_open,
  output logic                             sweep,
  output logic [7:0]                       sweep_addr,
  output logic                             bist_running,
  output logic                             slice_bist_run,
  output logic                             march_run,

  output logic                             status_done,
  output logic [11:0]                      status_fail,
  output logic [15:0]                      status_signature
);

  typedef enum logic [2:0] {
    SWEEP,
    SETTLE,
    RUN,
    DRAIN,
    TEST,
    SIGN
  } state_t;

  localparam logic [7:0] SWEEP_LAST  = 8'd255;
  localparam logic [7:0] DRAIN_LAST  = 8'd7;
  localparam logic [7:0] TEST_GUARD  = 8'd4;
  localparam logic [7:0] SIGN_LAST   = 8'd6;

  state_t     state;
  state_t     state_next;
  logic [7:0] count;
  logic [7:0] count_next;

  // ---------------------------------------------------------------- start request
  logic run_before;
  logic start_pending;

  always_ff @(posedge clk) begin
    run_before <= bist_run;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else if (!bist_run || state == DRAIN) begin
      start_pending <= 1'b0;
    end else if (!run_before) begin
      start_pending <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- sequence
  logic engines_done;
  logic abort;

  // A run bit cleared in DRAIN lets the drain finish and is taken in the
  // first TEST cycle. That single cycle of run starts no March operation,
  // but its fall makes every slice sweep its macros.
  assign engines_done = (slice_bist_done == '1) && march_done && (count >= TEST_GUARD);
  assign abort        = !bist_run && (state == TEST || state == SIGN);

  always_comb begin
    state_next = state;
    count_next = count;

    case (state)
      SWEEP: begin
        if (sweep) begin
          count_next = count + 8'd1;
          if (count == SWEEP_LAST) begin
            state_next = SETTLE;
            count_next = '0;
          end
        end
      end

      SETTLE: begin
        if (slice_busy == '0) begin
          state_next = RUN;
        end
      end

      RUN: begin
        if (start_pending && bist_run) begin
          state_next = DRAIN;
          count_next = '0;
        end
      end

      DRAIN: begin
        if (drained && slice_busy == '0) begin
          count_next = count + 8'd1;
          if (count == DRAIN_LAST) begin
            state_next = TEST;
            count_next = '0;
          end
        end else begin
          count_next = '0;
        end
      end

      TEST: begin
        if (count < TEST_GUARD) begin
          count_next = count + 8'd1;
        end
        if (engines_done) begin
          state_next = SIGN;
          count_next = '0;
        end
      end

      SIGN: begin
        count_next = count + 8'd1;
        if (count == SIGN_LAST) begin
          state_next = SWEEP;
          count_next = '0;
        end
      end

      default: begin
        state_next = SWEEP;
        count_next = '0;
      end
    endcase

    if (abort) begin
      state_next = SWEEP;
      count_next = '0;
    end
  end

  // An abort holds sweep low for one cycle at word 0. The top engine's
  // registered sel falls one edge after march_run, and until then the
  // collars give the tracker banks to the engine.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= SWEEP;
      count          <= '0;
      ports_open     <= 1'b0;
      status_open    <= 1'b0;
      sweep          <= 1'b1;
      bist_running   <= 1'b0;
      slice_bist_run <= 1'b0;
      march_run      <= 1'b0;
    end else begin
      state          <= state_next;
      count          <= count_next;
      ports_open     <= (state_next == RUN);
      status_open    <= (state_next != SWEEP) && (state_next != SETTLE);
      sweep          <= (state_next == SWEEP) && !abort;
      bist_running   <= (state_next == DRAIN) || (state_next == TEST) || (state_next == SIGN);
      slice_bist_run <= (state_next == TEST) || (state_next == SIGN);
      march_run      <= (state_next == TEST) || (state_next == SIGN);
    end
  end

  assign sweep_addr = count;

  // ---------------------------------------------------------------- signature
  logic        psa_clear;
  logic        psa_step;
  logic [15:0] psa_data;
  logic [15:0] psa_signature;

  assign psa_clear = (state == SIGN) && (count == 8'd0);
  assign psa_step  = (state == SIGN) && (count >= 8'd1) && (count <= 8'd5);

  always_comb begin
    case (count[2:0])
      3'd1:    psa_data = slice_bist_signature[0];
      3'd2:    psa_data = slice_bist_signature[1];
      3'd3:    psa_data = slice_bist_signature[2];
      3'd4:    psa_data = slice_bist_signature[3];
      default: psa_data = march_signature;
    endcase
  end

  mls_psa u_psa (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (psa_clear),
    .step      (psa_step),
    .data      (psa_data),
    .signature (psa_signature)
  );

  // ---------------------------------------------------------------- status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_done      <= 1'b0;
      status_fail      <= '0;
      status_signature <= '0;
    end else if (abort || (state == RUN && state_next == DRAIN)) begin
      status_done      <= 1'b0;
      status_fail      <= '0;
      status_signature <= '0;
    end else if (state == TEST && engines_done) begin
      status_fail      <= {march_fail, slice_bist_fail[3], slice_bist_fail[2], slice_bist_fail[1], slice_bist_fail[0]};
    end else if (state == SIGN && count == SIGN_LAST) begin
      status_done      <= 1'b1;
      status_signature <= psa_signature;
    end
  end

endmodule
