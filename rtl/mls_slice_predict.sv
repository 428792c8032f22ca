// ============================================================================
// mls_slice_predict.sv - airtime and completion prediction, stages M1 to A
// ============================================================================

module mls_slice_predict
  import mls_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // stage F
  input  logic                                   f_valid,
  input  logic [NUM_LINKS*COST_BITS-1:0]         f_cost,
  input  logic [NUM_LINKS-1:0]                   f_allowed,
  input  logic                                   f_critical,
  input  logic [2:0]                             f_tid,
  input  logic [FLOW_BITS-1:0]                   f_flow,
  input  logic [SEQ_BITS-1:0]                    f_seq,
  input  logic [LEN_BITS-1:0]                    f_length,
  input  logic [HANDLE_BITS-1:0]                 f_handle,

  // link state input registers
  input  logic [NUM_LINKS-1:0]                   link_up,
  input  logic [NUM_LINKS*4*EDCA_BITS-1:0]       edca_delay,
  input  logic [NUM_LINKS*TIME_BITS-1:0]         backlog,

  // stage A
  output logic                                   a_valid,
  output logic [NUM_LINKS-1:0]                   a_eligible,
  output logic                                   a_critical,
  output logic [NUM_LINKS*TIME_BITS-1:0]         a_predicted,
  output logic [NUM_LINKS*TIME_BITS-1:0]         a_airtime,
  output logic [FLOW_BITS-1:0]                   a_flow,
  output logic [SEQ_BITS-1:0]                    a_seq,
  output logic [LEN_BITS-1:0]                    a_length,
  output logic [HANDLE_BITS-1:0]                 a_handle,

  output logic                                   busy
);

  localparam int SLICE_BITS   = 5;
  localparam int PART_BITS    = SLICE_BITS + COST_BITS;
  localparam int PRODUCT_BITS = LEN_BITS + COST_BITS;
  localparam int SUM_BITS     = TIME_BITS + 2;

  localparam logic [TIME_BITS-1:0] TIME_MAX = '1;

  // access categories, in the status word's order
  localparam logic [1:0] AC_BE = 2'd0;
  localparam logic [1:0] AC_BK = 2'd1;
  localparam logic [1:0] AC_VI = 2'd2;
  localparam logic [1:0] AC_VO = 2'd3;

  // ---------------------------------------------------------------- stage M1
  // Each 14 x 16 product is split by length bits 4:0, 9:5 and 13:10 into
  // three partial products, which M2 adds.
  logic                                  m1_valid;
  logic [NUM_LINKS-1:0][PART_BITS-1:0]   m1_low;
  logic [NUM_LINKS-1:0][PART_BITS-1:0]   m1_middle;
  logic [NUM_LINKS-1:0][PART_BITS-2:0]   m1_high;
  logic [1:0]                            m1_category;
  logic [NUM_LINKS-1:0]                  m1_allowed;
  logic                                  m1_critical;
  logic [FLOW_BITS-1:0]                  m1_flow;
  logic [SEQ_BITS-1:0]                   m1_seq;
  logic [LEN_BITS-1:0]                   m1_length;
  logic [HANDLE_BITS-1:0]                m1_handle;

  logic [1:0] category;

  always_comb begin
    case (f_tid)
      3'd1, 3'd2: category = AC_BK;
      3'd4, 3'd5: category = AC_VI;
      3'd6, 3'd7: category = AC_VO;
      default:    category = AC_BE;
    endcase
  end

  always_ff @(posedge clk) begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      m1_low[link]    <= f_length[SLICE_BITS-1:0] * f_cost[link*COST_BITS +: COST_BITS];
      m1_middle[link] <= f_length[2*SLICE_BITS-1:SLICE_BITS] * f_cost[link*COST_BITS +: COST_BITS];
      m1_high[link]   <= f_length[LEN_BITS-1:2*SLICE_BITS] * f_cost[link*COST_BITS +: COST_BITS];
    end

    m1_category <= category;
    m1_allowed  <= f_allowed;
    m1_critical <= f_critical;
    m1_flow     <= f_flow;
    m1_seq      <= f_seq;
    m1_length   <= f_length;
    m1_handle   <= f_handle;
  end

  // ---------------------------------------------------------------- stage M2
  logic                                  m2_valid;
  logic [NUM_LINKS-1:0][TIME_BITS-1:0]   m2_airtime;
  logic [NUM_LINKS-1:0][EDCA_BITS-1:0]   m2_edca;
  logic [NUM_LINKS-1:0]                  m2_eligible;
  logic                                  m2_critical;
  logic [FLOW_BITS-1:0]                  m2_flow;
  logic [SEQ_BITS-1:0]                   m2_seq;
  logic [LEN_BITS-1:0]                   m2_length;
  logic [HANDLE_BITS-1:0]                m2_handle;

  logic [NUM_LINKS-1:0][PRODUCT_BITS-1:0] product;
  logic [NUM_LINKS-1:0][TIME_BITS-1:0]    airtime;

  always_comb begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      product[link] = PRODUCT_BITS'(m1_low[link])
                    + (PRODUCT_BITS'(m1_middle[link]) << SLICE_BITS)
                    + (PRODUCT_BITS'(m1_high[link]) << (2 * SLICE_BITS));
      airtime[link] = (product[link][PRODUCT_BITS-1:TIME_BITS+8] != '0)
                    ? TIME_MAX
                    : product[link][TIME_BITS+7:8];
    end
  end

  // link state from the input registers
  always_ff @(posedge clk) begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      m2_airtime[link] <= airtime[link];
      m2_edca[link]    <= edca_delay[(link*4 + int'(m1_category))*EDCA_BITS +: EDCA_BITS];
    end

    m2_eligible <= m1_allowed & link_up;
    m2_critical <= m1_critical;
    m2_flow     <= m1_flow;
    m2_seq      <= m1_seq;
    m2_length   <= m1_length;
    m2_handle   <= m1_handle;
  end

  // ---------------------------------------------------------------- stage A
  logic [NUM_LINKS-1:0][SUM_BITS-1:0]  total;
  logic [NUM_LINKS-1:0][TIME_BITS-1:0] predicted;

  always_comb begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      total[link] = SUM_BITS'({m2_edca[link], 5'b0})
                  + SUM_BITS'(backlog[link*TIME_BITS +: TIME_BITS])
                  + SUM_BITS'(m2_airtime[link]);
      predicted[link] = (total[link][SUM_BITS-1:TIME_BITS] != '0) ? TIME_MAX : total[link][TIME_BITS-1:0];
    end
  end

  // backlog from its input register
  always_ff @(posedge clk) begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      a_predicted[link*TIME_BITS +: TIME_BITS] <= predicted[link];
      a_airtime[link*TIME_BITS +: TIME_BITS]   <= m2_airtime[link];
    end

    a_eligible <= m2_eligible;
    a_critical <= m2_critical;
    a_flow     <= m2_flow;
    a_seq      <= m2_seq;
    a_length   <= m2_length;
    a_handle   <= m2_handle;
  end

  // ---------------------------------------------------------------- valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      a_valid  <= 1'b0;
    end else begin
      m1_valid <= f_valid;
      m2_valid <= m1_valid;
      a_valid  <= m2_valid;
    end
  end

  assign busy = m1_valid || m2_valid || a_valid;

endmodule
