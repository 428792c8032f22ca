// ============================================================================
// mls_cfg_regs.sv - configuration registers and policy access
// ============================================================================

module mls_cfg_regs
  import mls_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             cfg_valid,
  input  logic                             cfg_write,
  input  logic [15:0]                      cfg_addr,
  input  logic [31:0]                      cfg_wdata,
  output logic                             cfg_done,
  output logic                             cfg_error,
  output logic [31:0]                      cfg_rdata,

  output logic [NUM_SLICES-1:0]            slice_cfg_valid,
  output logic                             slice_cfg_write,
  output logic [FLOW_BITS-1:0]             slice_cfg_flow,
  output logic [31:0]                      slice_cfg_wdata,
  input  logic [NUM_SLICES-1:0]            slice_cfg_done,
  input  logic [NUM_SLICES-1:0][31:0]      slice_cfg_rdata,

  output logic [COST_BITS-1:0]             init_cost,

  input  logic                             ports_open,
  input  logic                             bist_running,
  input  logic [NUM_SLICES-1:0]            drop,
  input  logic [NUM_SLICES-1:0]            late,
  input  logic [NUM_LINKS-1:0]             cancel_sent,

  output logic                             busy
);

  // ---------------------------------------------------------------- addresses
  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_PARAM     = 12'h004;
  localparam logic [11:0] ADDR_STATUS    = 12'h008;
  localparam logic [11:0] ADDR_INIT_COST = 12'h00C;
  localparam logic [11:0] ADDR_DROP      = 12'h010;
  localparam logic [11:0] ADDR_LATE      = 12'h014;
  localparam logic [11:0] ADDR_CANCEL    = 12'h018;

  localparam logic [31:0] PARAM_VALUE = {16'd0, 8'(FIFO_DEPTH), 8'(FWD_DEPTH)};

  // ---------------------------------------------------------------- event registers
  // Events come from units across the column, so they are registered where
  // they arise and their counts once more beside the counters, which keeps
  // the long wires off the 32-bit adders.
  logic [NUM_SLICES-1:0] drop_seen;
  logic [NUM_SLICES-1:0] late_seen;
  logic [NUM_LINKS-1:0]  cancel_seen;
  logic [2:0]            drop_step;
  logic [2:0]            late_step;
  logic [2:0]            cancel_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_seen   <= '0;
      late_seen   <= '0;
      cancel_seen <= '0;
      drop_step   <= '0;
      late_step   <= '0;
      cancel_step <= '0;
    end else begin
      drop_seen   <= drop;
      late_seen   <= late;
      cancel_seen <= cancel_sent;
      drop_step   <= 3'($countones(drop_seen));
      late_step   <= 3'($countones(late_seen));
      cancel_step <= 3'($countones(cancel_seen));
    end
  end

  // ---------------------------------------------------------------- decode
  logic        accept;
  logic        aligned;
  logic        is_policy;
  logic        is_register;
  logic [1:0]  policy_slice;
  logic [31:0] register_value;

  assign accept       = cfg_valid && !busy;
  assign aligned      = (cfg_addr[1:0] == 2'b00);
  assign is_policy    = aligned && (cfg_addr[15:12] == 4'h1);
  assign policy_slice = cfg_addr[11:10];

  logic [31:0] drop_count;
  logic [31:0] late_count;
  logic [31:0] cancel_count;

  always_comb begin
    is_register    = aligned && (cfg_addr[15:12] == 4'h0);
    register_value = '0;
    case (cfg_addr[11:0])
      ADDR_ID:        register_value = BLOCK_ID;
      ADDR_PARAM:     register_value = PARAM_VALUE;
      ADDR_STATUS:    register_value = {30'd0, bist_running, ports_open};
      ADDR_INIT_COST: register_value = {16'd0, init_cost};
      ADDR_DROP:      register_value = drop_count;
      ADDR_LATE:      register_value = late_count;
      ADDR_CANCEL:    register_value = cancel_count;
      default:        is_register    = 1'b0;
    endcase
  end

  // ---------------------------------------------------------------- access
  // An accepted access holds busy until the bridge lowers its request, to
  // avoid serving one request twice.
  logic policy_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy            <= 1'b0;
      policy_wait     <= 1'b0;
      slice_cfg_valid <= '0;
      cfg_done        <= 1'b0;
      cfg_error       <= 1'b0;
      cfg_rdata       <= '0;
    end else begin
      cfg_done <= 1'b0;

      if (accept) begin
        busy <= 1'b1;
        if (ports_open && is_policy) begin
          policy_wait                   <= 1'b1;
          slice_cfg_valid[policy_slice] <= 1'b1;
        end else begin
          cfg_done  <= 1'b1;
          cfg_error <= !(ports_open && is_register);
          cfg_rdata <= (ports_open && is_register && !cfg_write) ? register_value : '0;
        end
      end else if (policy_wait) begin
        if ((slice_cfg_valid & slice_cfg_done) != '0) begin
          policy_wait     <= 1'b0;
          slice_cfg_valid <= '0;
          cfg_done        <= 1'b1;
          cfg_error       <= 1'b0;
          cfg_rdata       <= cfg_write ? '0 : slice_cfg_rdata[policy_slice];
        end
      end else if (busy && !cfg_valid && !cfg_done) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && is_policy) begin
      slice_cfg_write <= cfg_write;
      slice_cfg_flow  <= cfg_addr[9:2];
      slice_cfg_wdata <= cfg_wdata;
    end
  end

  // ---------------------------------------------------------------- registers
  logic write_register;

  assign write_register = accept && ports_open && is_register && cfg_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_cost    <= INIT_COST_RST;
      drop_count   <= '0;
      late_count   <= '0;
      cancel_count <= '0;
    end else begin
      if (write_register && cfg_addr[11:0] == ADDR_INIT_COST) begin
        init_cost <= cfg_wdata[COST_BITS-1:0];
      end

      if (write_register && cfg_addr[11:0] == ADDR_DROP) begin
        drop_count <= '0;
      end else begin
        drop_count <= drop_count + 32'(drop_step);
      end

      if (write_register && cfg_addr[11:0] == ADDR_LATE) begin
        late_count <= '0;
      end else begin
        late_count <= late_count + 32'(late_step);
      end

      if (write_register && cfg_addr[11:0] == ADDR_CANCEL) begin
        cancel_count <= '0;
      end else begin
        cancel_count <= cancel_count + 32'(cancel_step);
      end
    end
  end

endmodule
