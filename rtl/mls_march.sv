// ============================================================================
// mls_march.sv - March C- engine for parallel SRAM macros
// ============================================================================

module mls_march #(
  parameter int                   NUM        = 2,
  parameter int                   WIDTH      = 64,
  parameter logic [NUM*WIDTH-1:0] VALID_BITS = '1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 run,
  output logic                 done,
  output logic [NUM-1:0]       fail,
  output logic [15:0]          signature,
  output logic                 sel,
  output logic                 ce,
  output logic                 we,
  output logic [7:0]           addr,
  output logic [WIDTH-1:0]     wdata,
  input  logic [NUM*WIDTH-1:0] rdata
);

  // ----------------------------------------------------------------- sizes
  localparam int          TOTAL        = NUM * WIDTH;
  localparam int          LANES        = (TOTAL + 15) / 16;
  localparam logic [2:0]  LAST_ELEMENT = 3'd5;
  localparam logic [15:0] FEEDBACK     = 16'hA011;

  typedef enum logic [1:0] {
    IDLE,
    TEST,
    DRAIN,
    FINISH
  } state_t;

  // --------------------------------------------------------------- signals
  state_t              state;
  logic                run_prev;
  logic                launch;
  logic                finish;
  logic [2:0]          element;
  logic [7:0]          address;
  logic                second;

  logic                paired;
  logic                downward;
  logic                op_issue;
  logic                op_write;
  logic                op_last;
  logic                element_end;
  logic [7:0]          last_address;
  logic [7:0]          next_start;

  logic                data_bit;
  logic                issue_read;
  logic                data_read;
  logic                data_expect;
  logic [WIDTH-1:0]    pattern;
  logic                check;
  logic [LANES*16-1:0] padded;
  logic [15:0]         folded;
  logic [15:0]         folded_q;
  logic [NUM-1:0]      mismatch;
  logic [NUM-1:0]      mismatch_q;

  // -------------------------------------------------------------- sequence
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0,
  // 5 up r0. Elements 1 to 4 read and then write each address.
  assign paired   = (element != 3'd0) && (element != LAST_ELEMENT);
  assign downward = (element == 3'd3) || (element == 3'd4);
  assign op_write = (element == 3'd0) || second;
  assign op_issue = run && (state == TEST);

  assign last_address = downward ? 8'd0 : 8'd255;
  assign next_start   = ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
  assign element_end  = (address == last_address) && (!paired || second);
  assign op_last      = element_end && (element == LAST_ELEMENT);

  assign launch = run && !run_prev && (state == IDLE);
  assign finish = (state == DRAIN) && !issue_read && !data_read && check;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= IDLE;
      run_prev <= 1'b1;
      element  <= '0;
      address  <= '0;
      second   <= 1'b0;
    end else begin
      run_prev <= run;

      if (!run) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (launch) begin
              state   <= TEST;
              element <= '0;
              address <= '0;
              second  <= 1'b0;
            end
          end

          TEST: begin
            if (op_last) begin
              state <= DRAIN;
            end else if (element_end) begin
              element <= element + 3'd1;
              address <= next_start;
              second  <= 1'b0;
            end else if (paired && !second) begin
              second <= 1'b1;
            end else begin
              address <= downward ? address - 8'd1 : address + 8'd1;
              second  <= 1'b0;
            end
          end

          DRAIN: begin
            if (finish) begin
              state <= FINISH;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // ------------------------------------------------------------ macro port
  // Background 0 is 0101 (bit 0 set) and background 1 its complement, so
  // neighbouring bits of a word always hold opposite values and a short
  // between them fails. A read expects the complement of the element's
  // write data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel        <= 1'b0;
      ce         <= 1'b0;
      we         <= 1'b0;
      addr       <= '0;
      data_bit   <= 1'b0;
      issue_read <= 1'b0;
    end else begin
      sel        <= run && (launch || (state == TEST) || (state == DRAIN && !finish));
      ce         <= op_issue;
      we         <= op_issue && op_write;
      addr       <= address;
      data_bit   <= element[0];
      issue_read <= op_issue && !op_write;
    end
  end

  assign pattern = {(WIDTH / 2){2'b01}};

  assign wdata = data_bit ? ~pattern : pattern;

  // ----------------------------------------------------------- read return
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      data_read   <= 1'b0;
      data_expect <= 1'b0;
      check       <= 1'b0;
    end else begin
      data_read   <= issue_read;
      data_expect <= !data_bit;
      check       <= data_read;
    end
  end

  // fold
  // Lane i is multiplied by M^i, where M is one signature step with zero
  // data, by Horner's rule from the top lane down. A plain XOR of the lanes
  // would cancel a whole-word error, because the backgrounds repeat every
  // two bits and each macro spans an even number of lanes.
  function automatic logic [15:0] lane_step(logic [15:0] value);
    return {value[14:0], 1'b0} ^ (value[15] ? FEEDBACK : 16'h0000);
  endfunction

  assign padded = (LANES * 16)'(rdata & VALID_BITS);

  always_comb begin
    folded = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      folded = lane_step(folded) ^ padded[lane*16 +: 16];
    end
  end

  // compare
  always_comb begin
    for (int index = 0; index < NUM; index++) begin
      mismatch[index] = |((rdata[index*WIDTH +: WIDTH] ^ (data_expect ? ~pattern : pattern))
                          & VALID_BITS[index*WIDTH +: WIDTH]);
    end
  end

  // The macro outputs are registered once here, before the signature and
  // the fail bits, to keep the wires from the macros off the MISR path.
  always_ff @(posedge clk) begin
    if (data_read) begin
      folded_q   <= folded;
      mismatch_q <= mismatch;
    end
  end

  // --------------------------------------------------------------- results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= '0;
    end else begin
      if (launch) begin
        fail <= '0;
      end else if (check) begin
        fail <= fail | mismatch_q;
      end

      if (!run) begin
        done <= 1'b0;
      end else if (finish) begin
        done <= 1'b1;
      end
    end
  end

  mls_psa u_psa (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (launch),
    .step      (check),
    .data      (folded_q),
    .signature (signature)
  );

endmodule
