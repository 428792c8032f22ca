// ============================================================================
// fakeram7_256x32.sv - simulation model of the 256 x 32 SRAM macro
// ============================================================================

`include "sim/sram_fault.svh"

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [256];
  int          identity = -1;

  // The instance path names the macro for fault planting.
  initial begin
    identity = sram_fault_pkg::identify($sformatf("%m"), 1'b1);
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
        memory[addr_in] <= 32'(sram_fault_pkg::stored(identity, addr_in, 64'(memory[addr_in]), 64'(wd_in)));
        if (sram_fault_pkg::disturbs(identity, addr_in, 64'(memory[addr_in]), 64'(wd_in))) begin
          memory[sram_fault_pkg::address] <= 32'(sram_fault_pkg::disturbed(64'(memory[sram_fault_pkg::address]),
                                                                            64'(wd_in)));
        end
      end
      rd_out <= 32'(sram_fault_pkg::read(identity, addr_in, 64'(memory[addr_in])));
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
