// ============================================================================
// mls_tracker.sv - duplicate tracker banks and cancel queues
// ============================================================================

module mls_tracker
  import mls_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic [NUM_SLICES-1:0]           ack_push,
  input  logic [NUM_SLICES-1:0][22:0]     ack_data,
  input  logic [NUM_SLICES-1:0]           ack_arriving,
  output logic [NUM_SLICES-1:0]           ack_room,

  input  logic [NUM_SLICES-1:0]           restart,
  input  logic [NUM_SLICES-1:0][19:0]     restart_data,

  output logic [NUM_LINKS-1:0]            cancel_valid,
  output logic [NUM_LINKS-1:0][21:0]      cancel_data,
  input  logic [NUM_LINKS-1:0]            cancel_pop,
  output logic [NUM_SLICES-1:0]           late,

  input  logic                            sweep,
  input  logic [7:0]                      sweep_addr,

  input  logic                            bist_sel,
  input  logic                            bist_ce,
  input  logic                            bist_we,
  input  logic [7:0]                      bist_addr,
  input  logic [63:0]                     bist_wdata,
  output logic [NUM_SLICES*64-1:0]        bist_rdata,

  output logic                            idle
);

  // ---------------------------------------------------------------- banks
  logic [NUM_SLICES-1:0]            request;
  logic [NUM_SLICES-1:0][1:0]       request_link;
  logic [NUM_SLICES-1:0]            grant;
  logic [NUM_SLICES-1:0]            hold;
  logic [NUM_SLICES-1:0]            reserve_valid;
  logic [NUM_SLICES-1:0][1:0]       reserve_link;
  logic [NUM_SLICES-1:0]            result_valid;
  logic [NUM_SLICES-1:0][1:0]       result_link;
  logic [NUM_SLICES-1:0][19:0]      result_data;
  logic [NUM_SLICES-1:0]            bank_idle;

  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_bank
    mls_tracker_bank u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .ack_push      (ack_push[k]),
      .ack_data      (ack_data[k]),
      .ack_arriving  (ack_arriving[k]),
      .ack_room      (ack_room[k]),
      .restart       (restart[k]),
      .restart_data  (restart_data[k]),
      .request       (request[k]),
      .request_link  (request_link[k]),
      .grant         (grant[k]),
      .hold          (hold[k]),
      .reserve_valid (reserve_valid[k]),
      .reserve_link  (reserve_link[k]),
      .cancel_valid  (result_valid[k]),
      .cancel_link   (result_link[k]),
      .cancel_data   (result_data[k]),
      .late          (late[k]),
      .sweep         (sweep),
      .sweep_addr    (sweep_addr),
      .bist_sel      (bist_sel),
      .bist_ce       (bist_ce),
      .bist_we       (bist_we),
      .bist_addr     (bist_addr),
      .bist_wdata    (bist_wdata),
      .rdata         (bist_rdata[k*64 +: 64]),
      .idle          (bank_idle[k])
    );
  end

  // ---------------------------------------------------------------- cancel queues
  logic [NUM_LINKS-1:0]        queue_push;
  logic [NUM_LINKS-1:0][21:0]  queue_data;
  logic [NUM_LINKS-1:0][2:0]   queue_count;

  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      queue_push[l] = 1'b0;
      queue_data[l] = '0;
      for (int k = 0; k < NUM_SLICES; k++) begin
        if (result_valid[k] && result_link[k] == 2'(l)) begin
          queue_push[l] = 1'b1;
          queue_data[l] = queue_data[l] | {2'(k), result_data[k]};
        end
      end
    end
  end

  for (genvar l = 0; l < NUM_LINKS; l++) begin : g_cancel
    mls_fifo #(
      .WIDTH (22),
      .DEPTH (4)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (queue_push[l]),
      .push_data  (queue_data[l]),
      .pop        (cancel_pop[l]),
      .head_valid (cancel_valid[l]),
      .head_data  (cancel_data[l]),
      .count      (queue_count[l])
    );
  end

  // ---------------------------------------------------------------- queue room
  // A grant reserves a place two edges ahead. The cancels already decided
  // and those in a bank's write slot count against the queue.
  logic [NUM_LINKS-1:0] room;

  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      logic [3:0] taken;

      taken = 4'(queue_count[l]);
      for (int k = 0; k < NUM_SLICES; k++) begin
        taken = taken + 4'(result_valid[k] && result_link[k] == 2'(l));
        taken = taken + 4'(reserve_valid[k] && reserve_link[k] == 2'(l));
      end
      room[l] = (taken <= 4'd3);
    end
  end

  // ---------------------------------------------------------------- round robin
  // A bank that wins while it holds for a restart keeps its turn.
  logic [NUM_LINKS-1:0][1:0] pointer;
  logic [NUM_LINKS-1:0]      link_granted;
  logic [NUM_LINKS-1:0][1:0] link_winner;

  always_comb begin
    grant = '0;
    for (int l = 0; l < NUM_LINKS; l++) begin
      logic [1:0] bank;

      link_granted[l] = 1'b0;
      link_winner[l]  = '0;
      for (int i = 0; i < NUM_SLICES; i++) begin
        bank = pointer[l] + 2'(i);
        if (room[l] && !link_granted[l] && request[bank] && request_link[bank] == 2'(l)) begin
          link_granted[l] = 1'b1;
          link_winner[l]  = bank;
          grant[bank]     = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        if (link_granted[l] && !hold[link_winner[l]]) begin
          pointer[l] <= link_winner[l] + 2'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- idle
  always_comb begin
    idle = (bank_idle == '1) && (cancel_valid == '0);
  end

endmodule
