// ============================================================================
// jacinth_tb.sv - self-checking top-level testbench of jacinth_mls
// ============================================================================

`timescale 1ns/1ps

module jacinth_tb;

  import jacinth_tb_pkg::*;

  // ============================================================================
  // Clocks
  // ============================================================================

  real core_period_ns   = 1.111;
  real fabric_period_ns = 2.222;
  real tck_period_ns    = 40.0;
  real fabric_start_ns  = 0.913;

  logic clk_core   = 1'b0;
  logic clk_fabric = 1'b0;
  logic tck        = 1'b0;

  // The three clocks start at odd offsets, so their edges never meet.
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    #(0.37);
    forever begin
      clk_core = 1'b1;
      #(core_period_ns / 2.0);
      clk_core = 1'b0;
      #(core_period_ns / 2.0);
    end
  end

  initial begin
    #(fabric_start_ns);
    forever begin
      clk_fabric = 1'b1;
      #(fabric_period_ns / 2.0);
      clk_fabric = 1'b0;
      #(fabric_period_ns / 2.0);
    end
  end

  initial begin
    #(7.31);
    forever begin
      tck = 1'b1;
      #(tck_period_ns / 2.0);
      tck = 1'b0;
      #(tck_period_ns / 2.0);
    end
  end

  // ============================================================================
  // Device under test
  // ============================================================================

  logic          rst_core_n   = 1'b0;
  logic          rst_fabric_n = 1'b0;
  logic          trst_n       = 1'b0;

  logic [3:0]    desc_valid_port = '0;
  wire  [3:0]    desc_ready_port;
  logic [95:0]   desc_data_port [4];
  wire  [3:0]    out_valid_port;
  logic [3:0]    out_ready_port = '0;
  logic [3:0]    out_stop_port  = '0;
  wire  [103:0]  out_data_port [4];
  logic [3:0]    fb_valid_port = '0;
  wire  [3:0]    fb_ready_port;
  logic [63:0]   fb_data_port [4];
  logic [3:0]    st_valid_port = '0;
  wire  [3:0]    st_ready_port;
  logic [47:0]   st_data_port [4];

  logic          ahb_hsel   = 1'b0;
  logic [15:0]   ahb_haddr  = '0;
  logic [1:0]    ahb_htrans = '0;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize  = 3'd2;
  logic [31:0]   ahb_hwdata = '0;
  wire           ahb_hready;
  wire           ahb_hreadyout;
  wire           ahb_hresp;
  wire  [31:0]   ahb_hrdata;

  logic          scan_en   = 1'b0;
  logic          test_mode = 1'b0;
  logic [7:0]    scan_in   = '0;
  wire  [7:0]    scan_out;
  logic          tms = 1'b1;
  logic          tdi = 1'b0;
  wire           tdo;

  // Bus with other slaves. hready is this slave's hreadyout only while the
  // bus's data phase belongs to it, and high otherwise, so the slave sees
  // address phases while it is itself in reset. The master keeps the owner
  // of the data phase in a register of its own, which no fabric reset
  // clears, and updates it together with its other drives.
  bit ahb_data_owned = 1'b0;

  assign ahb_hready = ahb_data_owned ? ahb_hreadyout : 1'b1;

  initial begin
    for (int i = 0; i < 4; i++) begin
      desc_data_port[i] = '0;
      fb_data_port[i] = '0;
      st_data_port[i] = '0;
    end
  end

  jacinth_mls dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .desc0_valid   (desc_valid_port[0]),
    .desc0_ready   (desc_ready_port[0]),
    .desc0_data    (desc_data_port[0]),
    .desc1_valid   (desc_valid_port[1]),
    .desc1_ready   (desc_ready_port[1]),
    .desc1_data    (desc_data_port[1]),
    .desc2_valid   (desc_valid_port[2]),
    .desc2_ready   (desc_ready_port[2]),
    .desc2_data    (desc_data_port[2]),
    .desc3_valid   (desc_valid_port[3]),
    .desc3_ready   (desc_ready_port[3]),
    .desc3_data    (desc_data_port[3]),
    .out0_valid    (out_valid_port[0]),
    .out0_ready    (out_ready_port[0]),
    .out0_stop     (out_stop_port[0]),
    .out0_data     (out_data_port[0]),
    .out1_valid    (out_valid_port[1]),
    .out1_ready    (out_ready_port[1]),
    .out1_stop     (out_stop_port[1]),
    .out1_data     (out_data_port[1]),
    .out2_valid    (out_valid_port[2]),
    .out2_ready    (out_ready_port[2]),
    .out2_stop     (out_stop_port[2]),
    .out2_data     (out_data_port[2]),
    .out3_valid    (out_valid_port[3]),
    .out3_ready    (out_ready_port[3]),
    .out3_stop     (out_stop_port[3]),
    .out3_data     (out_data_port[3]),
    .fb0_valid     (fb_valid_port[0]),
    .fb0_ready     (fb_ready_port[0]),
    .fb0_data      (fb_data_port[0]),
    .fb1_valid     (fb_valid_port[1]),
    .fb1_ready     (fb_ready_port[1]),
    .fb1_data      (fb_data_port[1]),
    .fb2_valid     (fb_valid_port[2]),
    .fb2_ready     (fb_ready_port[2]),
    .fb2_data      (fb_data_port[2]),
    .fb3_valid     (fb_valid_port[3]),
    .fb3_ready     (fb_ready_port[3]),
    .fb3_data      (fb_data_port[3]),
    .st0_valid     (st_valid_port[0]),
    .st0_ready     (st_ready_port[0]),
    .st0_data      (st_data_port[0]),
    .st1_valid     (st_valid_port[1]),
    .st1_ready     (st_ready_port[1]),
    .st1_data      (st_data_port[1]),
    .st2_valid     (st_valid_port[2]),
    .st2_ready     (st_ready_port[2]),
    .st2_data      (st_data_port[2]),
    .st3_valid     (st_valid_port[3]),
    .st3_ready     (st_ready_port[3]),
    .st3_data      (st_data_port[3]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n)
  );

  // ============================================================================
  // Stimulus settings
  // ============================================================================

  // Descriptor generator, per slice
  bit          gen_on [4];
  int          gen_rate [4];
  int          mix_drop;
  int          mix_dup;
  int          mix_cold;
  int          length_low;
  int          length_high;
  int          drop_flows [4][$];
  int          dup_flows [4][$];
  int          hot_flows [4][$];
  int          cold_low;
  int          cold_high;
  logic [95:0] script [4][$];
  int          next_seq [FLOWS];
  int          handle_serial;

  // Links
  int          link_capacity [4];
  int          link_service [4];
  bit          link_hold [4];
  bit          link_fail [4];
  int          link_ready_rate [4];
  bit          link_ready_force_low [4];
  int          link_stop_rate [4];
  bit          link_stop_force [4];
  bit          link_up_setting [4];
  int          link_edca [4][4];
  int          link_edca_spread;
  int          status_low;
  int          status_high;
  bit          status_pause;
  int          ack_rate;
  int          sample_base [4];
  int          sample_spread;
  int          fb_rate [4];
  int          sample_force;
  bit          link_feedback_on;

  // ============================================================================
  // Link and stream state
  // ============================================================================

  typedef struct {
    logic [103:0] word;
    bit           sent;
    int           tag;
  } held_copy_t;

  typedef struct {
    logic [63:0] data;
    int          link;
    int          tag;
  } fb_entry_t;

  held_copy_t  link_queue [4][$];
  int          link_drained [4];
  int          link_total_added [4];
  int          link_total_drained [4];
  int          status_timer [4];
  int          copy_tag;
  fb_entry_t   fb_queue [4][$];
  fb_entry_t   fb_current [4];

  int          edge_count = -1;
  realtime     core_edge_time = 0;
  realtime     core_edge_time_before = 0;
  bit [3:0]    out_valid_seen = '0;
  bit [3:0]    out_xfer_seen = '0;
  logic [103:0] out_word_seen [4];
  bit          rst_core_seen = 1'b0;
  int          reset_fall_edge = -1;
  bit          observing = 0;
  bit          rst_core_seen_before = 1'b0;
  int          reset_rise_edge = -1;
  int          closed_edges = 0;
  bit          bist_expected = 0;
  int          accepted_total [4];
  realtime     ports_open_time = 0;
  int          ports_open_edge = 0;

  // Stream drive values, copied to the ports at each edge
  bit [3:0]    desc_valid;
  logic [95:0] desc_data [4];
  bit [3:0]    fb_valid;
  bit [3:0]    st_valid;
  logic [47:0] st_data [4];
  bit [3:0]    out_ready;
  bit [3:0]    out_stop;

  initial begin
    for (int i = 0; i < 4; i++) begin
      gen_on[i] = 0;
      gen_rate[i] = 1000;
      link_capacity[i] = 16;
      link_service[i] = 850;
      link_hold[i] = 0;
      link_fail[i] = 0;
      link_ready_rate[i] = 1000;
      link_ready_force_low[i] = 0;
      link_stop_rate[i] = 0;
      link_stop_force[i] = 0;
      link_up_setting[i] = 1;
      for (int a = 0; a < 4; a++)
        link_edca[i][a] = 0;
      link_drained[i] = 0;
      link_total_added[i] = 0;
      link_total_drained[i] = 0;
      status_timer[i] = 0;
      fb_rate[i] = 1000;
      sample_base[i] = 1800 + 300 * i;
      accepted_total[i] = 0;
      desc_data[i] = '0;
      st_data[i] = '0;
      out_word_seen[i] = '0;
      fb_current[i].data = '0;
      fb_current[i].link = -1;
      fb_current[i].tag = -1;
    end
    for (int g = 0; g < FLOWS; g++)
      next_seq[g] = 0;
    desc_valid = '0;
    fb_valid = '0;
    st_valid = '0;
    out_ready = '0;
    out_stop = '0;
    mix_drop = 0;
    mix_dup = 0;
    mix_cold = 0;
    length_low = 64;
    length_high = 1500;
    cold_low = 64;
    cold_high = 255;
    handle_serial = 1;
    link_edca_spread = 0;
    status_low = 4;
    status_high = 12;
    status_pause = 0;
    ack_rate = 900;
    sample_spread = 200;
    sample_force = -1;
    copy_tag = 0;
    link_feedback_on = 1;
  end

  // ============================================================================
  // Descriptor source
  // ============================================================================

  function automatic int pick_drop(int slice);
    return drop_flows[slice][random_range(0, drop_flows[slice].size() - 1)];
  endfunction

  function automatic int pick_dup(int slice);
    return dup_flows[slice][random_range(0, dup_flows[slice].size() - 1)];
  endfunction

  function automatic int pick_hot(int slice);
    return hot_flows[slice][random_range(0, hot_flows[slice].size() - 1)];
  endfunction

  function automatic logic [95:0] new_descriptor(int slice, int flow, int length);
    logic [95:0] data;
    int g;
    g = slice * 256 + flow;
    data = make_desc(flow, next_seq[g], length, {slice[1:0], handle_serial[29:0]}, random_word());
    next_seq[g] = (next_seq[g] + 1) & 4095;
    handle_serial++;
    return data;
  endfunction

  function automatic logic [95:0] generate_descriptor(int slice);
    int roll;
    int flow;
    roll = random_range(0, 999);
    if (roll < mix_drop && drop_flows[slice].size() > 0)
      flow = pick_drop(slice);
    else if (roll < mix_drop + mix_dup && dup_flows[slice].size() > 0)
      flow = pick_dup(slice);
    else if (roll < mix_drop + mix_dup + mix_cold)
      flow = random_range(cold_low, cold_high);
    else if (hot_flows[slice].size() > 0)
      flow = pick_hot(slice);
    else
      flow = random_range(0, 15);
    return new_descriptor(slice, flow, random_range(length_low, length_high));
  endfunction

  // ============================================================================
  // Link model
  // ============================================================================

  function automatic int link_occupancy(int l);
    return link_queue[l].size();
  endfunction

  function automatic void link_remove(int l, int index);
    int airtime;
    airtime = int'(link_queue[l][index].word[91:72]);
    link_drained[l] += airtime;
    link_total_drained[l] += airtime;
    link_queue[l].delete(index);
  endfunction

  function automatic void link_receive(int l, logic [103:0] word, int edge_n);
    held_copy_t entry;
    if (word[1:0] == 2'd2) begin
      for (int i = 0; i < link_queue[l].size(); i++)
        if (link_queue[l][i].word[13:4] == word[13:4] && link_queue[l][i].word[25:14] == word[25:14]
            && !link_queue[l][i].sent) begin
          link_remove(l, i);
          break;
        end
      return;
    end
    if (link_queue[l].size() >= link_capacity[l])
      fail($sformatf("link %0d received a copy at edge %0d with its queue full", l, edge_n));
    entry.word = word;
    entry.sent = 0;
    entry.tag = copy_tag++;
    link_queue[l].push_back(entry);
    link_total_added[l] += int'(word[91:72]);
  endfunction

  function automatic void link_transmit(int l);
    fb_entry_t fb;
    logic [103:0] word;
    int sample;
    int index;
    index = -1;
    for (int i = 0; i < link_queue[l].size(); i++)
      if (!link_queue[l][i].sent) begin
        index = i;
        break;
      end
    if (index < 0 || !random_chance(link_service[l]))
      return;
    word = link_queue[l][index].word;
    sample = (sample_force >= 0) ? sample_force
                                 : random_range(sample_base[l] - sample_spread, sample_base[l] + sample_spread);
    if (sample < 0)
      sample = 0;
    if (sample > 65535)
      sample = 65535;
    fb.data = make_feedback(int'(word[11:4]), l, int'(word[3:2]), int'(word[25:14]), !link_fail[l] && random_chance(ack_rate),
                            word[1:0] == 2'd1, sample, random_word());
    fb.link = l;
    fb.tag = link_queue[l][index].tag;
    if (link_feedback_on)
      fb_queue[int'(word[13:12])].push_back(fb);
    if (link_hold[l] && link_feedback_on)
      link_queue[l][index].sent = 1;
    else
      link_remove(l, index);
  endfunction

  function automatic void link_feedback_taken(fb_entry_t fb);
    if (fb.link < 0 || !link_hold[fb.link])
      return;
    for (int i = 0; i < link_queue[fb.link].size(); i++)
      if (link_queue[fb.link][i].tag == fb.tag) begin
        link_remove(fb.link, i);
        break;
      end
  endfunction

  function automatic logic [47:0] link_status_word(int l);
    int drained;
    int edca [4];
    drained = (link_drained[l] > 32'h7_FFFF) ? 32'h7_FFFF : link_drained[l];
    link_drained[l] -= drained;
    for (int a = 0; a < 4; a++)
      edca[a] = link_edca[l][a] + random_range(0, link_edca_spread);
    return make_status(drained, edca[0], edca[1], edca[2], edca[3], link_up_setting[l]);
  endfunction

  // ============================================================================
  // Core clock process
  // ============================================================================

  // Ports are read before the edge and written by nonblocking assignment, so
  // the device sees each value for one whole cycle.
  always @(posedge clk_core) begin
    int n;
    bit [3:0] xfer;
    bit [3:0] valid_now;

    core_edge_time_before = core_edge_time;
    core_edge_time = $realtime;
    edge_count = edge_count + 1;
    n = edge_count;

    // Core reset seen at this edge
    rst_core_seen_before = rst_core_seen;
    if (!rst_core_n && !rst_core_seen)
      reset_fall_edge = n;
    if (rst_core_n && rst_core_seen && reset_fall_edge >= 0)
      record_reset(reset_fall_edge, n);
    rst_core_seen = !rst_core_n;

    // Ready outputs stay low from the fourth edge of a reset through the sweep
    if (rst_core_n && rst_core_seen_before && reset_fall_edge >= 0)
      reset_rise_edge = n;
    if (rst_core_seen && n >= reset_fall_edge + 3)
      reset_rise_edge = -1;
    if (observing && reset_fall_edge >= 0 && n >= reset_fall_edge + 3
        && (reset_rise_edge < 0 || n <= reset_rise_edge + 255))
      if (desc_ready_port !== 4'h0 || fb_ready_port !== 4'h0 || st_ready_port !== 4'h0)
        fail($sformatf("ready outputs %b %b %b at edge %0d, during the core reset or its sweep",
                       desc_ready_port, fb_ready_port, st_ready_port, n));

    // Outputs mean nothing until the first reset has reached the logic
    if (!observing && rst_core_seen && reset_fall_edge >= 0 && n >= reset_fall_edge + 4)
      observing = 1;

    // Descriptor transfers
    for (int k = 0; k < 4; k++)
      if (desc_valid[k] && desc_ready_port[k] === 1'b1) begin
        record_desc(n, k, desc_data[k]);
        accepted_total[k]++;
        desc_valid[k] = 0;
      end

    // Feedback transfers
    for (int k = 0; k < 4; k++)
      if (fb_valid[k] && fb_ready_port[k] === 1'b1) begin
        record_fb(n, k, fb_current[k].data);
        link_feedback_taken(fb_current[k]);
        fb_valid[k] = 0;
      end

    // Status transfers
    for (int l = 0; l < 4; l++)
      if (st_valid[l] && st_ready_port[l] === 1'b1) begin
        record_status(n, l, st_data[l]);
        st_valid[l] = 0;
      end

    // Output words
    for (int l = 0; l < 4; l++) begin
      valid_now[l] = observing && (out_valid_port[l] === 1'b1);
      if (valid_now[l] && (!out_valid_seen[l] || out_xfer_seen[l]))
        record_load(n - 1, l, out_data_port[l]);
      else if (out_valid_seen[l] && !out_xfer_seen[l] && (!valid_now[l] || out_data_port[l] !== out_word_seen[l])
               && !(reset_fall_edge >= 0 && n - 1 == reset_fall_edge + 3))
        fail($sformatf("link %0d output word changed at edge %0d before its transfer", l, n - 1));
      xfer[l] = valid_now[l] && out_ready[l];
      if (xfer[l])
        link_receive(l, out_data_port[l], n);
      out_word_seen[l] = out_data_port[l];
    end
    record_edge(n, out_ready, out_stop, valid_now, xfer);
    out_valid_seen = valid_now;
    out_xfer_seen = xfer;

`ifdef CANCEL_ENTRY_PROBE
    // Cancels written into the links' queues at this edge. No port shows the
    // entry that the wait bound counts from, so this build samples the queue
    // write inside the tracker. A write at an edge that resets it is lost.
    if (observing && dut.u_tracker.rst_n === 1'b1)
      for (int l = 0; l < 4; l++)
        if (dut.u_tracker.queue_push[l] === 1'b1)
          record_cancel_entry(n, l, dut.u_tracker.queue_data[l]);
`endif

    // BIST closes the ports, and the sweep ends when they reopen
    if (desc_ready_port == 4'h0 && fb_ready_port == 4'h0)
      closed_edges++;
    else begin
      if (bist_expected && closed_edges >= 40 && desc_ready_port != 4'h0) begin
        record_sweep(n);
        bist_expected = 0;
      end
      closed_edges = 0;
    end
    if (desc_ready_port === 4'hF && ports_open_edge < 0) begin
      ports_open_time = $realtime;
      ports_open_edge = n;
    end
    if (desc_ready_port === 4'h0 && fb_ready_port === 4'h0)
      ports_open_edge = -1;

    // Links transmit and report
    for (int l = 0; l < 4; l++) begin
      link_transmit(l);
      if (status_timer[l] > 0)
        status_timer[l]--;
      if (!st_valid[l] && !status_pause && (status_timer[l] == 0 || link_drained[l] > 32'h4_0000)) begin
        st_data[l] = link_status_word(l);
        st_valid[l] = 1;
        status_timer[l] = random_range(status_low, status_high);
      end
    end

    // Next descriptors
    for (int k = 0; k < 4; k++)
      if (!desc_valid[k]) begin
        if (script[k].size() > 0) begin
          desc_data[k] = script[k].pop_front();
          desc_valid[k] = 1;
        end
        else if (gen_on[k] && random_chance(gen_rate[k])) begin
          desc_data[k] = generate_descriptor(k);
          desc_valid[k] = 1;
        end
      end

    // Next feedback
    for (int k = 0; k < 4; k++)
      if (!fb_valid[k] && fb_queue[k].size() > 0 && random_chance(fb_rate[k])) begin
        fb_current[k] = fb_queue[k].pop_front();
        fb_valid[k] = 1;
      end

    // Ready and stop of each link
    for (int l = 0; l < 4; l++) begin
      out_ready[l] = !link_ready_force_low[l] && random_chance(link_ready_rate[l]);
      out_stop[l] = link_stop_force[l] || (link_capacity[l] - link_occupancy(l) < 3) || random_chance(link_stop_rate[l]);
    end

    // Drive the ports
    desc_valid_port <= desc_valid;
    fb_valid_port <= fb_valid;
    st_valid_port <= st_valid;
    out_ready_port <= out_ready;
    out_stop_port <= out_stop;
    for (int i = 0; i < 4; i++) begin
      desc_data_port[i] <= desc_data[i];
      fb_data_port[i] <= fb_current[i].data;
      st_data_port[i] <= st_data[i];
    end
  end

  // ============================================================================
  // Ready outputs move only at clk_core edges
  // ============================================================================

  bit ready_watch = 0;

  always @(desc_ready_port or fb_ready_port or st_ready_port) begin
    if (ready_watch && $realtime != core_edge_time)
      fail($sformatf("ready output changed at %0t, between clk_core edges (last edge at %0t)", $realtime, core_edge_time));
  end

  // ============================================================================
  // Core waits and edge conversion
  // ============================================================================

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Last clk_core edge strictly before time t, as an edge number.
  function automatic int edge_before(realtime t);
    if (core_edge_time < t)
      return edge_count;
    return edge_count - 1;
  endfunction

  // First clk_core edge strictly after time t.
  function automatic int edge_after(realtime t);
    return edge_before(t) + 1 + ((core_edge_time == t) ? 1 : 0);
  endfunction

  task automatic wait_ports_open();
    int guard;
    guard = 0;
    while (desc_ready_port !== 4'hF && guard < 20000) begin
      @(posedge clk_core);
      guard++;
    end
    if (guard >= 20000)
      fail("ports did not open");
  endtask

  // ============================================================================
  // AHB-Lite master
  // ============================================================================

  localparam int ADDR_ID           = 16'h0000;
  localparam int ADDR_PARAM        = 16'h0004;
  localparam int ADDR_STATUS       = 16'h0008;
  localparam int ADDR_INIT_COST    = 16'h000C;
  localparam int ADDR_DROP_COUNT   = 16'h0010;
  localparam int ADDR_LATE_COUNT   = 16'h0014;
  localparam int ADDR_CANCEL_COUNT = 16'h0018;
  localparam int ADDR_POLICY       = 16'h1000;

  typedef struct {
    bit      error;
    int      rdata;
    realtime start_time;
    realtime data_time;
    realtime done_time;
    int      addr_edge;
    int      done_edge;
    int      cycles;
  } ahb_result_t;

  bit ahb_busy = 0;

  // One transfer, address phase then data phase; the master drives IDLE after it.
  task automatic ahb_transfer(input bit write, input int addr, input int size, input int wdata, input int trans,
                              output ahb_result_t result);
    bit first_error;
    while (ahb_busy)
      @(posedge clk_fabric);
    ahb_busy = 1;
    @(posedge clk_fabric);
    result.start_time = $realtime;
    ahb_hsel <= 1'b1;
    ahb_haddr <= addr[15:0];
    ahb_htrans <= trans[1:0];
    ahb_hwrite <= write;
    ahb_hsize <= size[2:0];
    result.cycles = 0;
    do begin
      @(posedge clk_fabric);
      result.cycles++;
    end while (ahb_hready !== 1'b1);
    result.addr_edge = edge_before(result.start_time);
    result.data_time = $realtime;
    ahb_data_owned <= 1'b1;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= wdata;
    first_error = 0;
    do begin
      @(posedge clk_fabric);
      result.cycles++;
      if (ahb_hresp === 1'b1 && ahb_hreadyout !== 1'b1) begin
        if (first_error)
          fail($sformatf("ERROR response to 0x%04h held its first cycle more than once", addr));
        first_error = 1;
      end
      else if (ahb_hresp !== 1'b0 && ahb_hreadyout !== 1'b1)
        fail($sformatf("hresp unknown during the wait states of 0x%04h", addr));
    end while (ahb_hready !== 1'b1);
    ahb_data_owned <= 1'b0;
    result.done_time = $realtime;
    result.done_edge = edge_after(result.done_time);
    result.error = (ahb_hresp === 1'b1);
    result.rdata = ahb_hrdata;
    if (result.error && !first_error)
      fail($sformatf("ERROR response to 0x%04h lasted one cycle", addr));
    if (!result.error && first_error)
      fail($sformatf("response to 0x%04h started as ERROR and ended as OKAY", addr));
    if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1)
      fail($sformatf("hresp unknown at the end of the access to 0x%04h", addr));
    ahb_busy = 0;
  endtask

  // Records of a completed access for the scoreboard
  function automatic void ahb_note(input bit write, input int addr, input int value, input ahb_result_t result);
    if (result.error)
      return;
    if (write) begin
      if (addr >= ADDR_POLICY && addr < ADDR_POLICY + 16'h1000)
        record_policy_write(result.addr_edge, result.done_edge, (addr >> 10) & 3, (addr >> 2) & 255, value);
      if (addr == ADDR_INIT_COST)
        record_cost_write(result.addr_edge, result.done_edge, value);
      if (addr == ADDR_DROP_COUNT)
        record_count(COUNT_DROP, result.addr_edge, result.done_edge, 0, 1);
      if (addr == ADDR_LATE_COUNT)
        record_count(COUNT_LATE, result.addr_edge, result.done_edge, 0, 1);
      if (addr == ADDR_CANCEL_COUNT)
        record_count(COUNT_CANCEL, result.addr_edge, result.done_edge, 0, 1);
    end
    else begin
      if (addr >= ADDR_POLICY && addr < ADDR_POLICY + 16'h1000)
        record_policy_read(result.addr_edge, result.done_edge, (addr >> 10) & 3, (addr >> 2) & 255);
      if (addr == ADDR_DROP_COUNT)
        record_count(COUNT_DROP, result.addr_edge, result.done_edge, result.rdata, 0);
      if (addr == ADDR_LATE_COUNT)
        record_count(COUNT_LATE, result.addr_edge, result.done_edge, result.rdata, 0);
      if (addr == ADDR_CANCEL_COUNT)
        record_count(COUNT_CANCEL, result.addr_edge, result.done_edge, result.rdata, 0);
    end
  endfunction

  task automatic ahb_write(input int addr, input int value, output ahb_result_t result);
    ahb_transfer(1, addr, 2, value, 2, result);
    ahb_note(1, addr, value, result);
  endtask

  task automatic ahb_read(input int addr, output ahb_result_t result);
    ahb_transfer(0, addr, 2, 0, 2, result);
    ahb_note(0, addr, 0, result);
  endtask

  // Back-to-back accesses: each address phase is driven during the data
  // phase before it, as a pipelined AHB-Lite master does, and is kept
  // through an ERROR response.
  typedef struct {
    bit write;
    int addr;
    int size;
    int wdata;
  } ahb_request_t;

  task automatic ahb_pipeline(input ahb_request_t requests [$], output ahb_result_t results [$]);
    int address_index;
    int data_index;
    bit first_error;
    logic ready;
    logic response;
    logic [31:0] read_data;
    results.delete();
    foreach (requests[i]) begin
      ahb_result_t blank;
      blank.error = 0;
      blank.rdata = 0;
      blank.cycles = 0;
      results.push_back(blank);
    end
    while (ahb_busy)
      @(posedge clk_fabric);
    ahb_busy = 1;

    // The master drives at falling edges and takes the slave's outputs there
    // too, so the order of processes at a rising edge cannot matter when the
    // next address replaces the one that the edge samples.
    @(negedge clk_fabric);
    address_index = 0;
    data_index = -1;
    first_error = 0;
    results[0].start_time = $realtime;
    ahb_hsel = 1'b1;
    ahb_haddr = requests[0].addr[15:0];
    ahb_htrans = 2'b10;
    ahb_hwrite = requests[0].write;
    ahb_hsize = requests[0].size[2:0];
    while (data_index >= 0 || address_index < requests.size()) begin
      ready = ahb_data_owned ? ahb_hreadyout : 1'b1;
      response = ahb_hresp;
      read_data = ahb_hrdata;
      @(posedge clk_fabric);
      if (address_index < requests.size())
        results[address_index].cycles++;
      if (data_index >= 0) begin
        results[data_index].cycles++;
        if (response === 1'b1 && ready !== 1'b1) begin
          if (first_error)
            fail($sformatf("ERROR response to 0x%04h held its first cycle more than once", requests[data_index].addr));
          first_error = 1;
        end
        else if (response !== 1'b0 && ready !== 1'b1)
          fail($sformatf("hresp unknown during the wait states of 0x%04h", requests[data_index].addr));
      end
      if (ready !== 1'b1) begin
        @(negedge clk_fabric);
        continue;
      end

      // Data phase ends
      if (data_index >= 0) begin
        results[data_index].done_time = $realtime;
        results[data_index].done_edge = edge_after($realtime);
        results[data_index].error = (response === 1'b1);
        results[data_index].rdata = read_data;
        if (results[data_index].error && !first_error)
          fail($sformatf("ERROR response to 0x%04h lasted one cycle", requests[data_index].addr));
        if (!results[data_index].error && first_error)
          fail($sformatf("response to 0x%04h started as ERROR and ended as OKAY", requests[data_index].addr));
        ahb_note(requests[data_index].write, requests[data_index].addr, requests[data_index].wdata, results[data_index]);
        first_error = 0;
      end

      // Address phase ends, the next one starts
      data_index = -1;
      if (address_index < requests.size()) begin
        results[address_index].addr_edge = edge_before(results[address_index].start_time);
        results[address_index].data_time = $realtime;
        data_index = address_index;
        address_index++;
      end
      // The record changes in this process, so ready is formed from it here
      // rather than read from the bus wire, which follows a delta later.
      @(negedge clk_fabric);
      ahb_data_owned = (data_index >= 0);
      if (data_index >= 0)
        ahb_hwdata = requests[data_index].wdata;
      if (address_index < requests.size()) begin
        results[address_index].start_time = $realtime;
        ahb_hsel = 1'b1;
        ahb_haddr = requests[address_index].addr[15:0];
        ahb_htrans = 2'b10;
        ahb_hwrite = requests[address_index].write;
        ahb_hsize = requests[address_index].size[2:0];
      end
      else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
    end
    ahb_busy = 0;
  endtask

  function automatic ahb_request_t ahb_request(input bit write, input int addr, input int size, input int wdata);
    ahb_request_t request;
    request.write = write;
    request.addr = addr;
    request.size = size;
    request.wdata = wdata;
    return request;
  endfunction

  task automatic expect_write(input int addr, input int value);
    ahb_result_t result;
    ahb_write(addr, value, result);
    if (result.error)
      fail($sformatf("write of 0x%08h to 0x%04h got ERROR", value, addr));
  endtask

  task automatic expect_read(input int addr, input int mask, input int value);
    ahb_result_t result;
    ahb_read(addr, result);
    if (result.error)
      fail($sformatf("read of 0x%04h got ERROR", addr));
    else if ((result.rdata & mask) != (value & mask))
      fail($sformatf("read of 0x%04h gave 0x%08h, expected 0x%08h under mask 0x%08h", addr, result.rdata, value, mask));
  endtask

  task automatic expect_error(input bit write, input int addr, input int size, input string why);
    ahb_result_t result;
    ahb_transfer(write, addr, size, 32'h5A5A_A5A5, 2, result);
    if (!result.error)
      fail($sformatf("%s access to 0x%04h (size %0d) got OKAY, expected ERROR", why, addr, size));
  endtask

  function automatic int policy_address(int slice, int flow);
    return ADDR_POLICY + (slice << 10) + (flow << 2);
  endfunction

  task automatic set_policy(input int slice, input int flow, input int value);
    expect_write(policy_address(slice, flow), value);
  endtask

  // ============================================================================
  // TAP driver
  // ============================================================================

  localparam int TAP_RESET      = 0;
  localparam int TAP_IDLE       = 1;
  localparam int TAP_SELECT_DR  = 2;
  localparam int TAP_CAPTURE_DR = 3;
  localparam int TAP_SHIFT_DR   = 4;
  localparam int TAP_EXIT1_DR   = 5;
  localparam int TAP_PAUSE_DR   = 6;
  localparam int TAP_EXIT2_DR   = 7;
  localparam int TAP_UPDATE_DR  = 8;
  localparam int TAP_SELECT_IR  = 9;
  localparam int TAP_CAPTURE_IR = 10;
  localparam int TAP_SHIFT_IR   = 11;
  localparam int TAP_EXIT1_IR   = 12;
  localparam int TAP_PAUSE_IR   = 13;
  localparam int TAP_EXIT2_IR   = 14;
  localparam int TAP_UPDATE_IR  = 15;

  localparam int OP_IDCODE      = 8'h01;
  localparam int OP_BIST_CTRL   = 8'h10;
  localparam int OP_BIST_STATUS = 8'h11;
  localparam int OP_BYPASS      = 8'hFF;

  // Identity of the release
  localparam int ID_VALUE       = 32'h4A4D_0205;
  localparam int IDCODE_VALUE   = 32'h64A4_D001;

  int      tap_state = TAP_RESET;
  bit      tap_watch = 0;
  realtime tck_fall_time = 0;
  realtime trst_change_time = 0;

  function automatic int tap_next(int state, bit mode);
    case (state)
      TAP_RESET:      return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // tdo is checked at every rising edge against the state the bench expects.
  always @(posedge tck) begin
    if (tap_watch) begin
      if (tdo !== 1'b0 && tdo !== 1'b1)
        fail($sformatf("tdo not driven at %0t", $realtime));
      if (tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tdo !== 1'b0)
        fail($sformatf("tdo high outside Shift-DR and Shift-IR at %0t", $realtime));
    end
    if (trst_n === 1'b0)
      tap_state = TAP_RESET;
    else
      tap_state = tap_next(tap_state, tms);
  end

  always @(negedge tck)
    tck_fall_time = $realtime;

  always @(trst_n) begin
    trst_change_time = $realtime;
    if (trst_n === 1'b0)
      tap_state = TAP_RESET;
  end

  always @(tdo) begin
    if (tap_watch && $realtime != tck_fall_time && $realtime != trst_change_time)
      fail($sformatf("tdo changed at %0t, away from a falling TCK edge", $realtime));
  end

  // Drive TMS and TDI at the falling edge and return TDO seen at the next rising edge.
  task automatic tap_cycle(input bit mode, input bit data, output bit out);
    @(negedge tck);
    tms <= mode;
    tdi <= data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_go_idle();
    bit out;
    repeat (5)
      tap_cycle(1, 0, out);
    tap_cycle(0, 0, out);
  endtask

  // From Run-Test/Idle through one scan and back to Run-Test/Idle.
  task automatic tap_scan(input bit instruction, input int length, input logic [63:0] data_in,
                          output logic [63:0] data_out);
    bit out;
    data_out = '0;
    tap_cycle(1, 0, out);
    if (instruction)
      tap_cycle(1, 0, out);
    tap_cycle(0, 0, out);
    tap_cycle(0, 0, out);
    for (int i = 0; i < length; i++) begin
      tap_cycle(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_cycle(1, 0, out);
    tap_cycle(0, 0, out);
  endtask

  // Capture straight to Exit1 and Update, with no shift
  task automatic tap_empty_scan(input bit instruction);
    bit out;
    tap_cycle(1, 0, out);
    if (instruction)
      tap_cycle(1, 0, out);
    tap_cycle(0, 0, out);
    tap_cycle(1, 0, out);
    tap_cycle(1, 0, out);
    tap_cycle(0, 0, out);
  endtask

  task automatic tap_instruction(input int opcode);
    logic [63:0] captured;
    tap_scan(1, 8, 64'(opcode), captured);
    if (captured[7:0] !== 8'b1000_0001)
      fail($sformatf("instruction register captured %b, expected 10000001", captured[7:0]));
  endtask

  task automatic tap_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_scan(0, length, data_in, data_out);
  endtask

  task automatic tap_expect_idcode(input string when);
    logic [63:0] value;
    tap_data(32, 64'h0, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %s read 0x%08h, expected 0x%08h", when, value[31:0], IDCODE_VALUE));
  endtask

  task automatic tap_bist_run(input bit run);
    logic [63:0] value;
    tap_instruction(OP_BIST_CTRL);
    tap_data(1, 64'(run), value);
    if (run)
      bist_expected = 1;
  endtask

  task automatic tap_bist_status(output logic [28:0] status);
    logic [63:0] value;
    tap_instruction(OP_BIST_STATUS);
    tap_data(29, 64'h0, value);
    status = value[28:0];
  endtask

  // trst_n is released a quarter period after a rising edge.
  task automatic tap_reset_pulse(input int cycles);
    @(posedge tck);
    #(tck_period_ns / 4.0);
    trst_n = 1'b0;
    repeat (cycles)
      @(posedge tck);
    #(tck_period_ns / 4.0);
    trst_n = 1'b1;
  endtask

  // ============================================================================
  // Resets
  // ============================================================================

  // offset_ns places the edges of the pulse inside a clk_core period.
  task automatic core_reset(input int cycles, input real offset_ns);
    @(posedge clk_core);
    #(offset_ns);
    rst_core_n = 1'b0;
    repeat (cycles)
      @(posedge clk_core);
    #(offset_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic fabric_reset(input int cycles, input real offset_ns);
    @(posedge clk_fabric);
    #(offset_ns);
    rst_fabric_n = 1'b0;
    repeat (cycles)
      @(posedge clk_fabric);
    #(offset_ns);
    rst_fabric_n = 1'b1;
  endtask

  // The slave is in reset from the third fabric edge that samples the reset
  // low to the second that samples it high again, and holds hreadyout low
  // with hresp at OKAY for all of it. In test_mode the synchronizer is
  // bypassed and the slave leaves reset with the pin, so the two edges
  // after the rise are checked only outside it. hresp is checked from the
  // second reset on, because the slave's registers hold X until the first
  // one reaches them.
  int   fabric_low_edges = 0;
  int   fabric_high_edges = 0;
  bit   fabric_seen_low = 0;
  bit   fabric_released = 0;
  logic hreadyout_before = 1'b0;
  logic hresp_before = 1'b0;

  // The slave's outputs as the next rising edge samples them
  always @(negedge clk_fabric) begin
    hreadyout_before = ahb_hreadyout;
    hresp_before = ahb_hresp;
  end

  always @(posedge clk_fabric) begin
    bit held;
    held = 0;
    if (rst_fabric_n === 1'b0) begin
      fabric_low_edges++;
      fabric_high_edges = 0;
      if (fabric_low_edges >= 3 && ahb_hreadyout !== 1'b0 && fabric_seen_low)
        fail($sformatf("ahb_hreadyout high at %0t during the fabric reset", $realtime));
      held = fabric_low_edges >= 3;
      fabric_seen_low = 1;
    end
    else begin
      fabric_high_edges++;
      if (fabric_low_edges >= 3 && fabric_high_edges <= 2 && !test_mode) begin
        held = 1;
        if (hreadyout_before !== 1'b0)
          fail($sformatf("ahb_hreadyout high at %0t, %0d fabric edges after the fabric reset rose", $realtime,
                         fabric_high_edges));
      end
      if (fabric_high_edges >= 2)
        fabric_low_edges = 0;
    end
    if (held && fabric_released && hresp_before !== 1'b0)
      fail($sformatf("ahb_hresp not OKAY at %0t while the fabric reset holds ahb_hreadyout low", $realtime));
    if (rst_fabric_n === 1'b1 && fabric_high_edges >= 2)
      fabric_released = 1;
  end

  // ============================================================================
  // Traffic settings
  // ============================================================================

  task automatic traffic_stop();
    for (int k = 0; k < 4; k++) begin
      gen_on[k] = 0;
      script[k].delete();
    end
  endtask

  function automatic bit links_idle();
    for (int l = 0; l < 4; l++)
      if (link_queue[l].size() != 0 || (st_valid[l] && st_data[l][18:0] != 0) || link_drained[l] != 0 || out_valid_seen[l])
        return 0;
    for (int k = 0; k < 4; k++)
      if (desc_valid[k] || fb_valid[k] || fb_queue[k].size() != 0 || script[k].size() != 0)
        return 0;
    return 1;
  endfunction

  // Let every queue empty and every drained sum reach the block.
  task automatic drain(input int limit);
    int quiet;
    int spent;
    traffic_stop();
    for (int l = 0; l < 4; l++) begin
      link_ready_force_low[l] = 0;
      link_ready_rate[l] = 1000;
      link_stop_force[l] = 0;
      link_stop_rate[l] = 0;
      if (link_service[l] < 500)
        link_service[l] = 500;
    end
    for (int k = 0; k < 4; k++)
      fb_rate[k] = 1000;
    status_pause = 0;
    quiet = 0;
    spent = 0;
    while (quiet < 64 && spent < limit) begin
      @(posedge clk_core);
      spent++;
      quiet = links_idle() ? quiet + 1 : 0;
    end
    if (spent >= limit) begin
      string text;
      text = "";
      for (int l = 0; l < 4; l++)
        text = {text, $sformatf(" link %0d: queue %0d status %0d drained %0d valid %0d stop %0d;", l, link_queue[l].size(),
                                st_valid[l], link_drained[l], out_valid_seen[l], out_stop[l])};
      for (int k = 0; k < 4; k++)
        text = {text, $sformatf(" slice %0d: desc %0d fb %0d queued %0d;", k, desc_valid[k], fb_valid[k], fb_queue[k].size())};
      fail($sformatf("traffic did not drain in %0d cycles:%s", limit, text));
    end
  endtask

  task automatic links_default();
    for (int l = 0; l < 4; l++) begin
      link_capacity[l] = 16;
      link_service[l] = 850;
      link_hold[l] = 0;
      link_fail[l] = 0;
      link_ready_rate[l] = 1000;
      link_ready_force_low[l] = 0;
      link_stop_rate[l] = 0;
      link_stop_force[l] = 0;
      link_up_setting[l] = 1;
      for (int a = 0; a < 4; a++)
        link_edca[l][a] = 0;
    end
    link_edca_spread = 0;
    status_low = 4;
    status_high = 12;
    status_pause = 0;
    ack_rate = 900;
    sample_spread = 200;
    sample_force = -1;
    for (int k = 0; k < 4; k++) begin
      fb_rate[k] = 1000;
      gen_rate[k] = 1000;
    end
  endtask

  task automatic flows_clear();
    for (int k = 0; k < 4; k++) begin
      drop_flows[k].delete();
      dup_flows[k].delete();
      hot_flows[k].delete();
    end
    mix_drop = 0;
    mix_dup = 0;
    mix_cold = 0;
    length_low = 64;
    length_high = 1500;
    cold_low = 64;
    cold_high = 255;
  endtask

  // Drop, duplicate and hot single flows of every slice
  task automatic flows_standard(input int drops, input int dups, input int hots);
    flows_clear();
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < hots; i++)
        hot_flows[k].push_back(i);
      for (int i = 0; i < dups; i++) begin
        dup_flows[k].push_back(16 + i);
        set_policy(k, 16 + i, 32'h10 | (((i + k) % 8) << 8) | ((i % 3 == 2) ? 32'h7 : 32'hF));
      end
      for (int i = 0; i < drops; i++) begin
        drop_flows[k].push_back(40 + i);
        set_policy(k, 40 + i, 32'h0000_0A00 | ((i % 2) ? 32'hA0 : 32'h0));
      end
    end
  endtask

  task automatic traffic_start();
    for (int k = 0; k < 4; k++)
      gen_on[k] = 1;
  endtask

  // Wait until every link has sent a status word since the last reset
  task automatic links_wake();
    wait_core(status_high + 20);
  endtask

  // ============================================================================
  // Tests
  // ============================================================================

  `include "jacinth_tb_tests.svh"

  // ============================================================================
  // Run control
  // ============================================================================

  string   test_list = "workload";
  int      seed = 1;
  realtime watchdog_ns = 200000.0;
  bit      finished = 0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    scoreboard_run();
    $display("scoreboard: %0d descriptors, %0d feedback words, %0d status words, %0d output words, %0d checks",
             descs.size(), fbs.size(), sts.size(), loads.size(), result_checked);
    report_figures();
    if (trace_on)
      $display("TRACE %0d END", edge_count);
    if (error_count != 0) begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
      $error("bench checks failed");
    end
    else
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("seed=%d", seed));
    trace_on = $test$plusargs("trace");
    random_seed(seed);
    $display("jacinth_tb: tests %s, seed %0d, clk_core %0.3f ns", test_list, seed, core_period_ns);
    watchdog_ns = watchdog_for(test_list);
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: no verdict after %0.0f ns", watchdog_ns));
        finish_run();
      end
    join_none

    // Power-on: all resets together, then the sweep
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    trst_n = 1'b0;
    #(100.0);
    trst_n = 1'b1;
    core_reset_release();
    tap_watch = 1;
    ready_watch = 1;
    run_tests(test_list);
    finish_run();
  end

  task automatic core_reset_release();
    ahb_result_t result;
    wait_core(4);
    #(0.2);
    rst_fabric_n = 1'b1;
    rst_core_n = 1'b1;
    wait_ports_open();
    repeat (4)
      @(posedge clk_fabric);
    expect_read(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
    ahb_read(ADDR_PARAM, result);
    if (result.error || result.rdata[15:8] != 8'd12 || result.rdata[7:0] == 0)
      fail($sformatf("PARAM read 0x%08h", result.rdata));
    else
      record_fwd_depth(result.rdata[7:0]);
  endtask

endmodule
