// ============================================================================
// mls_tracker_bank.sv - duplicate tracking bank of one slice
// ============================================================================

module mls_tracker_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ack_push,
  input  logic [22:0] ack_data,
  input  logic        ack_arriving,
  output logic        ack_room,

  input  logic        restart,
  input  logic [19:0] restart_data,

  output logic        request,
  output logic [1:0]  request_link,
  input  logic        grant,
  output logic        hold,
  output logic        reserve_valid,
  output logic [1:0]  reserve_link,

  output logic        cancel_valid,
  output logic [1:0]  cancel_link,
  output logic [19:0] cancel_data,
  output logic        late,

  input  logic        sweep,
  input  logic [7:0]  sweep_addr,

  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] rdata,

  output logic        idle
);

  localparam int          WINDOW     = 52;
  localparam logic [11:0] AHEAD_BACK = 12'(WINDOW - 1);

  // ---------------------------------------------------------------- acknowledgment queue
  logic        head_valid;
  logic [22:0] head_data;
  logic [2:0]  queue_count;
  logic        issue;

  mls_fifo #(
    .WIDTH      (23),
    .DEPTH      (4),
    .EARLY_BITS (2)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (ack_push),
    .push_data  (ack_data),
    .pop        (issue),
    .head_valid (head_valid),
    .head_data  (head_data),
    .count      (queue_count)
  );

  logic [3:0] queue_next;

  assign queue_next = 4'(queue_count) + 4'(ack_push) + 4'(ack_arriving) - 4'(issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_room <= 1'b0;
    end else begin
      ack_room <= (queue_next <= 4'd3);
    end
  end

  // ---------------------------------------------------------------- read slot
  // A word with bit 22 set reports a failed duplicate copy. It moves the
  // window like an acknowledgment but resolves nothing, so it takes no place
  // in a cancel queue and is read at the first free edge, without a turn.
  // A restart takes the write slot at the edge after it arrives, with no
  // read, so it goes ahead of every acknowledgment not yet read. No read is
  // issued while it arrives or is written. The bank still asks for its link
  // then and keeps the link's turn, so a restart delays the reads that wait
  // for that link by at most two edges.
  logic        update_valid;
  logic        update_restart;
  logic        update_failed;
  logic [7:0]  update_flow;
  logic [11:0] update_seq;
  logic [5:0]  update_seq_high_less;
  logic [11:0] update_ahead_base;
  logic [5:0]  update_ahead_high_less;
  logic [1:0]  update_link;
  logic [11:0] start_seq;
  logic [11:0] ahead_base;

  assign hold         = restart || (update_valid && update_restart);
  logic        head_ready;
  logic        head_failed;

  assign head_ready   = head_valid && !(update_valid && !update_restart) && !sweep && !bist_sel;
  assign head_failed  = head_data[22];
  assign request      = head_ready && !head_failed;
  assign request_link = head_data[1:0];
  assign issue        = head_ready && !hold && (head_failed || grant);
  assign start_seq    = restart ? restart_data[11:0] : head_data[13:2];
  assign ahead_base   = start_seq - AHEAD_BACK;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid   <= 1'b0;
      update_restart <= 1'b0;
    end else begin
      update_valid   <= issue || restart;
      update_restart <= restart;
    end
  end

  always_ff @(posedge clk) begin
    if (issue || restart) begin
      update_flow       <= restart ? restart_data[19:12] : head_data[21:14];
      update_ahead_base <= ahead_base;
      update_failed     <= !restart && head_failed;
    end

    if (issue) begin
      update_link            <= head_data[1:0];
      update_seq             <= head_data[13:2];
      update_seq_high_less   <= head_data[13:8] - 6'd1;
      update_ahead_high_less <= ahead_base[11:6] - 6'd1;
    end
  end

  assign reserve_valid = update_valid && !update_restart && !update_failed;
  assign reserve_link  = update_link;

  // ---------------------------------------------------------------- write slot
  // Read data arrives late in the cycle. Both differences from the stored
  // base are split at bit 6, and the upper halves are formed for either
  // borrow. Only 6-bit arithmetic then follows the macro.
  logic [5:0]        base_low;
  logic [5:0]        base_high;
  logic [WINDOW-1:0] map;
  logic [63:0]       map_wide;

  assign base_low  = rdata[5:0];
  assign base_high = rdata[11:6];
  assign map       = rdata[63:12];
  assign map_wide  = {12'd0, map};

  // offset of the sequence number
  logic [5:0] offset_low;
  logic       offset_borrow;
  logic       offset_high_zero;
  logic [5:0] offset_high;
  logic       in_window;
  logic       behind;
  logic       resolved;

  assign offset_low       = update_seq[5:0] - base_low;
  assign offset_borrow    = (update_seq[5:0] < base_low);
  assign offset_high_zero = offset_borrow ? (update_seq_high_less == base_high) : (update_seq[11:6] == base_high);
  assign offset_high      = offset_borrow ? (update_seq_high_less - base_high) : (update_seq[11:6] - base_high);

  assign in_window = offset_high_zero && (offset_low < 6'(WINDOW));
  assign behind    = (offset_high >= 6'd32);
  assign resolved  = in_window && map_wide[offset_low];

  // shift of an ahead window
  logic [5:0] shift_low;
  logic       shift_borrow;
  logic       shift_small;

  assign shift_low    = update_ahead_base[5:0] - base_low;
  assign shift_borrow = (update_ahead_base[5:0] < base_low);
  assign shift_small  = !update_restart
                     && (shift_borrow ? (update_ahead_high_less == base_high) : (update_ahead_base[11:6] == base_high));

  // Stages take the amount from its least significant bit up, in the order
  // in which the subtraction settles.
  logic [WINDOW-1:0] shifted;
  logic [WINDOW-1:0] ahead_map;
  logic [WINDOW-1:0] set_map;

  always_comb begin
    shifted = map;
    for (int i = 0; i < 6; i++) begin
      if (shift_low[i]) begin
        shifted = shifted >> (1 << i);
      end
    end
  end

  assign ahead_map = (shift_small ? shifted : '0) | (WINDOW'(!update_restart && !update_failed) << (WINDOW - 1));
  assign set_map   = map | (WINDOW'(!update_failed) << offset_low);

  // new word, for a restart the ahead word with an empty map
  logic [63:0] new_word;

  always_comb begin
    if (in_window && !update_restart) begin
      new_word = {set_map, rdata[11:0]};
    end else if (behind && !update_restart) begin
      new_word = rdata;
    end else begin
      new_word = {ahead_map, update_ahead_base};
    end
  end

  // ---------------------------------------------------------------- bank
  logic        bank_ce;
  logic        bank_we;
  logic [7:0]  bank_addr;
  logic [63:0] bank_wdata;

  assign bank_ce    = sweep || update_valid || issue;
  assign bank_we    = sweep || update_valid;
  assign bank_addr  = sweep ? sweep_addr : (update_valid ? update_flow : head_data[21:14]);
  assign bank_wdata = sweep ? '0 : new_word;

  mls_sram_256x64 u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .ce         (bank_ce),
    .we         (bank_we),
    .addr       (bank_addr),
    .wdata      (bank_wdata),
    .rdata      (rdata),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  // ---------------------------------------------------------------- results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel_valid <= 1'b0;
      late         <= 1'b0;
    end else begin
      cancel_valid <= update_valid && !update_restart && !update_failed && !resolved;
      late         <= update_valid && !update_restart && !update_failed && behind;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      cancel_link <= update_link;
      cancel_data <= {update_flow, update_seq};
    end
  end

  assign idle = !head_valid && !update_valid && !cancel_valid;

endmodule
