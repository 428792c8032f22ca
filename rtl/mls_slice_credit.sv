// ============================================================================
// mls_slice_credit.sv - output FIFO credit and descriptor ready
// ============================================================================

module mls_slice_credit
  import mls_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic open,
  input  logic accepted,
  input  logic dropped,
  input  logic release_pin,
  output logic desc_ready
);

  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);
  localparam int SUM_BITS   = COUNT_BITS + 1;

  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic                  released;
  logic [SUM_BITS-1:0]   claimed;
  logic                  room;
  logic                  room_released;

  // ---------------------------------------------------------------- count
  // decisions not yet released
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= 1'b0;
      count    <= '0;
    end else begin
      released <= release_pin;
      count    <= count_next;
    end
  end

  assign count_next = count + COUNT_BITS'(accepted) - COUNT_BITS'(released) - COUNT_BITS'(dropped);

  // ---------------------------------------------------------------- ready
  // The ready register allows the descriptor after next, and the one now
  // possible while desc_ready is high also counts. The release pin selects
  // between two limits that are ready before it arrives, so that the top's
  // release register reaches desc_ready through one multiplexer. Read from
  // its input register instead, a release would come a cycle too late and
  // a saturated stream would lose one cycle in 13.
  assign claimed       = SUM_BITS'(count_next) + SUM_BITS'(desc_ready);
  assign room          = claimed <= SUM_BITS'(FIFO_DEPTH - 1);
  assign room_released = claimed <= SUM_BITS'(FIFO_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
    end else if (release_pin) begin
      desc_ready <= open && room_released;
    end else begin
      desc_ready <= open && room;
    end
  end

endmodule
