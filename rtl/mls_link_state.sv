// ============================================================================
// mls_link_state.sv - status ports, link state and its broadcast
// ============================================================================

module mls_link_state
  import mls_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,

  input  logic [NUM_LINKS-1:0]                        st_valid,
  input  logic [NUM_LINKS-1:0]                        st_ready,
  input  logic [NUM_LINKS-1:0][ST_BITS-1:0]           st_data,

  output logic [NUM_LINKS-1:0]                        drained_valid,
  output logic [NUM_LINKS-1:0][18:0]                  drained,

  output logic [NUM_SLICES-1:0][NUM_LINKS-1:0]        slice_link_up,
  output logic [NUM_SLICES-1:0][NUM_LINKS*28-1:0]     slice_edca
);

  // ---------------------------------------------------------------- port registers
  logic [NUM_LINKS-1:0]              port_valid;
  logic [NUM_LINKS-1:0][ST_BITS-1:0] port_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= '0;
    end else begin
      port_valid <= st_valid & st_ready;
    end
  end

  for (genvar l = 0; l < NUM_LINKS; l++) begin : g_port
    always_ff @(posedge clk) begin
      if (st_valid[l] && st_ready[l]) begin
        port_data[l] <= st_data[l];
      end
    end

    assign drained_valid[l] = port_valid[l];
    assign drained[l]       = port_data[l][18:0];
  end

  // ---------------------------------------------------------------- link state
  logic [NUM_LINKS-1:0]         link_up;
  logic [NUM_LINKS*28-1:0]      edca;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up <= '0;
      edca    <= '0;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        if (port_valid[l]) begin
          link_up[l]         <= port_data[l][47];
          edca[l*28 +: 28]   <= port_data[l][46:19];
        end
      end
    end
  end

  // ---------------------------------------------------------------- broadcast
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_link_up <= '0;
      slice_edca    <= '0;
    end else begin
      for (int k = 0; k < NUM_SLICES; k++) begin
        slice_link_up[k] <= link_up;
        slice_edca[k]    <= edca;
      end
    end
  end

endmodule
