// ============================================================================
// mls_tap.sv - IEEE 1149.1 TAP with IDCODE and BIST registers
// ============================================================================

module mls_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        bist_run,
  input  logic        status_done,
  input  logic [11:0] status_fail,
  input  logic [15:0] status_signature
);

  // ---------------------------------------------------------------- states
  // Encoded as in the 1149.1 sample implementation.
  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR        = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR        = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } state_t;

  // ---------------------------------------------------------- instructions
  localparam logic [7:0] OP_IDCODE      = 8'h01;
  localparam logic [7:0] OP_BIST_CTRL   = 8'h10;
  localparam logic [7:0] OP_BIST_STATUS = 8'h11;
  localparam logic [7:0] IR_CAPTURE     = 8'b1000_0001;

  state_t      state;
  state_t      state_next;
  logic [7:0]  ir_shift;
  logic [7:0]  instruction;
  logic [31:0] dr_shift;
  logic        done_synced;

  logic        select_idcode;
  logic        select_control;
  logic        select_status;

  assign select_idcode  = (instruction == OP_IDCODE);
  assign select_control = (instruction == OP_BIST_CTRL);
  assign select_status  = (instruction == OP_BIST_STATUS);

  // state transitions
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // done into the test clock
  mls_sync #(
    .WIDTH (1)
  ) u_done_sync (
    .clk (tck),
    .d   (status_done),
    .q   (done_synced)
  );

  // ----------------------------------------------------------- rising edge
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction shift
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[7:1]};
    end
  end

  // Fail bits and signature are stable only while done is high, so they
  // are captured under the synchronized done and read as 0 otherwise.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift <= mls_pkg::IDCODE;
      end else if (select_control) begin
        dr_shift <= {31'd0, bist_run};
      end else if (select_status && done_synced) begin
        dr_shift <= {3'd0, status_signature, status_fail, 1'b1};
      end else begin
        dr_shift <= '0;
      end
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        dr_shift <= {tdi, dr_shift[31:1]};
      end else if (select_status) begin
        dr_shift[28:0] <= {tdi, dr_shift[28:1]};
      end else begin
        dr_shift[0] <= tdi;
      end
    end
  end

  // ---------------------------------------------------------- falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= OP_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= OP_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_run <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_run <= 1'b0;
    end else if (state == UPDATE_DR && select_control) begin
      bist_run <= dr_shift[0];
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
