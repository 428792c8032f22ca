// ============================================================================
// mls_bridge_core.sv - core half of the configuration bridge
// ============================================================================

module mls_bridge_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic        ack_error,
  output logic [31:0] ack_rdata,
  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_done,
  input  logic        cfg_error,
  input  logic [31:0] cfg_rdata
);

  typedef enum logic [1:0] {
    STALE,
    IDLE,
    ACCESS,
    ACKED
  } state_t;

  state_t state;
  logic   req_synced;
  logic   abandoned;

  mls_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_synced)
  );

  // A request still high when the core leaves reset was raised before the
  // reset, so it is answered with an error and never executed. A request
  // dropped during its access (fabric reset) gets no acknowledgment. The
  // response fields keep their value through a core reset, because the
  // fabric side may still be taking an answer given just before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= STALE;
      ack       <= 1'b0;
      cfg_valid <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      case (state)
        STALE: begin
          if (req_synced) begin
            state     <= ACKED;
            ack       <= 1'b1;
            ack_error <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (req_synced) begin
            state     <= ACCESS;
            cfg_valid <= 1'b1;
            abandoned <= 1'b0;
          end
        end

        ACCESS: begin
          if (cfg_done) begin
            cfg_valid <= 1'b0;
            if (abandoned || !req_synced) begin
              state <= IDLE;
            end else begin
              state     <= ACKED;
              ack       <= 1'b1;
              ack_error <= cfg_error;
            end
          end else if (!req_synced) begin
            abandoned <= 1'b1;
          end
        end

        default: begin
          if (!req_synced) begin
            state <= IDLE;
            ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  // request fields, stable while req is high
  always_ff @(posedge clk) begin
    if (state == IDLE && req_synced) begin
      cfg_write <= req_write;
      cfg_addr  <= req_addr;
      cfg_wdata <= req_wdata;
    end
  end

  // response, stable while ack is high
  always_ff @(posedge clk) begin
    if (rst_n && state == STALE) begin
      ack_rdata <= '0;
    end else if (rst_n && state == ACCESS && cfg_done) begin
      ack_rdata <= cfg_rdata;
    end
  end

endmodule
