// ============================================================================
// mls_fifo.sv - first-in first-out queue, clock-gated entries
// ============================================================================

module mls_fifo #(
  parameter int WIDTH       = 8,
  parameter int DEPTH       = 4,
  parameter int EARLY_BITS  = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         push,
  input  logic [WIDTH-1:0]             push_data,
  input  logic                         pop,
  output logic                         head_valid,
  output logic [WIDTH-1:0]             head_data,
  output logic [$clog2(DEPTH+1)-1:0]   count
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH+1);

  localparam logic [INDEX_BITS-1:0] LAST  = INDEX_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] ONE   = COUNT_BITS'(1);

  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [DEPTH-1:0]      entry_clock;
  logic [WIDTH-1:0]      entry [2**INDEX_BITS];

  // ---------------------------------------------------------------- storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] stored;

    mls_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_index == INDEX_BITS'(i)),
      .test_enable (scan_en),
      .gclk        (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  // Index values past the last entry are never reached; reading them as 0
  // keeps the read multiplexer free of unknown values.
  for (genvar i = DEPTH; i < 2**INDEX_BITS; i++) begin : g_unused
    assign entry[i] = '0;
  end

  // ---------------------------------------------------------------- pointers
  // both counts ahead of the late pop
  logic [COUNT_BITS-1:0] count_kept;
  logic [COUNT_BITS-1:0] count_popped;

  assign count_kept   = push ? count + ONE : count;
  assign count_popped = push ? count : count - ONE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == LAST) ? '0 : write_index + 1'b1;
      end

      if (pop) begin
        read_index <= read_index_next;
      end

      count <= pop ? count_popped : count_kept;
    end
  end

  // ---------------------------------------------------------------- head
  // The low EARLY_BITS of the head also stand in a register, so that logic
  // behind them starts at a flop rather than behind the read multiplexer.
  logic [INDEX_BITS-1:0] read_index_next;

  assign read_index_next = (read_index == LAST) ? '0 : read_index + 1'b1;
  assign head_valid      = (count != '0);

  if (EARLY_BITS == 0) begin : g_plain
    assign head_data = entry[read_index];
  end else begin : g_early
    logic [EARLY_BITS-1:0] early;
    logic [EARLY_BITS-1:0] early_kept;
    logic [EARLY_BITS-1:0] early_popped;
    logic [WIDTH-1:0]      entry_kept;

    assign entry_kept   = entry[read_index];
    assign early_kept   = (push && write_index == read_index) ? push_data[EARLY_BITS-1:0] : entry_kept[EARLY_BITS-1:0];
    assign early_popped = (push && write_index == read_index_next) ? push_data[EARLY_BITS-1:0] : entry[read_index_next][EARLY_BITS-1:0];

    always_ff @(posedge clk) begin
      early <= pop ? early_popped : early_kept;
    end

    assign head_data = {entry_kept[WIDTH-1:EARLY_BITS], early};
  end

endmodule
