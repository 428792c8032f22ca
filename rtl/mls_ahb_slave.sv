// ============================================================================
// mls_ahb_slave.sv - AHB-Lite slave, fabric half of the bridge
// ============================================================================

module mls_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        req,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata,
  input  logic        core_open
);

  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    WAIT,
    ERROR1,
    ERROR2
  } state_t;

  state_t      state;
  logic        open_synced;
  logic        open_prev;
  logic        closed;
  logic        ack_synced;
  logic        address_phase;
  logic        legal;
  logic        launch;
  logic        pending_write;
  logic [15:0] pending_addr;
  logic        phase_owed;
  logic        phase_owed_next;

  // --------------------------------------------------------- synchronizers
  mls_sync #(
    .WIDTH (1)
  ) u_open_sync (
    .clk (clk),
    .d   (core_open),
    .q   (open_synced)
  );

  mls_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_synced)
  );

  // A waiting access is closed only after two low samples of core_open, so
  // that an acknowledgment raised by the core before it closed, and delayed
  // one cycle more by its synchronizer, still wins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_prev <= 1'b0;
    end else begin
      open_prev <= open_synced;
    end
  end

  assign closed = !open_synced && !open_prev;

  // --------------------------------------------------------- address phase
  assign address_phase = ahb_hsel && ahb_hready
                       && (ahb_htrans == TRANS_NONSEQ || ahb_htrans == TRANS_SEQ);
  assign legal         = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00) && open_synced;

  always_ff @(posedge clk) begin
    if (address_phase && (state == IDLE || state == ERROR2)) begin
      pending_write <= ahb_hwrite;
      pending_addr  <= ahb_haddr;
    end
  end

  // The bus owes the slave a data phase from each address phase it takes
  // until the next edge with ahb_hready high. The flag has no reset, because
  // it must outlast the slave's own reset: a data phase under way or taken
  // during the reset is refused with ERROR once the reset ends. It is known
  // from the first edge with ahb_hready high.
  assign phase_owed_next = ahb_hready ? address_phase : phase_owed;

  always_ff @(posedge clk) begin
    phase_owed <= phase_owed_next;
  end

  // A new request waits until the last handshake is complete on both sides.
  assign launch = (state == DATA) && !closed && !req && !ack_synced;

  // -------------------------------------------------------------- transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= phase_owed_next ? ERROR1 : IDLE;
      ahb_hrdata <= '0;
    end else begin
      case (state)
        IDLE, ERROR2: begin
          if (address_phase) begin
            state <= legal ? DATA : ERROR1;
          end else begin
            state <= IDLE;
          end
        end

        DATA: begin
          if (closed) begin
            state <= ERROR1;
          end else if (launch) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (ack_synced) begin
            state      <= ack_error ? ERROR1 : IDLE;
            ahb_hrdata <= (pending_write || ack_error) ? '0 : ack_rdata;
          end else if (closed) begin
            state <= ERROR1;
          end
        end

        ERROR1: begin
          state <= ERROR2;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign ahb_hreadyout = rst_n && (state == IDLE || state == ERROR2);
  assign ahb_hresp     = rst_n && (state == ERROR1 || state == ERROR2);

  // ------------------------------------------------------------- handshake
  // An access abandoned on a closed core keeps req high until the core half
  // answers, so the four phases always complete.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else if (launch) begin
      req <= 1'b1;
    end else if (ack_synced) begin
      req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      req_write <= pending_write;
      req_addr  <= pending_addr;
      req_wdata <= ahb_hwdata;
    end
  end

endmodule
