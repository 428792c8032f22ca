// ============================================================================
// fakeram_256x64.sv - simulation model of the 256 x 64 SRAM macro
// ============================================================================

`include "sim/sram_fault.svh"

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];
  int          identity = -1;

  // The instance path names the macro for fault planting.
  initial begin
    identity = sram_fault_pkg::identify($sformatf("%m"), 1'b0);
    sram_fault_pkg::register(identity);
    sram_fault_pkg::load_plusarg();
  end

  // A write replaces the word, and a read in the same cycle returns the old
  // one. An unknown address or write enable spoils the whole array in a
  // four-state simulator, as in the real macro.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int index = 0; index < 256; index++) begin
          memory[index] <= 'x;
        end
      end else if (we_in) begin
        memory[addr_in] <= sram_fault_pkg::stored(identity, addr_in, memory[addr_in], wd_in);
        if (sram_fault_pkg::disturbs(identity, addr_in, memory[addr_in], wd_in)) begin
          memory[sram_fault_pkg::address] <= sram_fault_pkg::disturbed(memory[sram_fault_pkg::address], wd_in);
        end
      end
      rd_out <= sram_fault_pkg::read(identity, addr_in, memory[addr_in]);
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
