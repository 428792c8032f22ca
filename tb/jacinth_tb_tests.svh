// ============================================================================
// jacinth_tb_tests.svh - named tests of the jacinth_mls testbench
// ============================================================================

  // ============================================================================
  // Shared helpers
  // ============================================================================

  int      backlog_figure = -1;
  bit      workload_figures = 0;

  function automatic int watchdog_for(string list);
    if (list == "resets")
      return 900000;
    if (list == "tap_bist")
      return 900000;
    if (list == "tap_bist,bist_faults")
      return 1100000;
    if (list == "tap_bist,bist_faults,bist_abort_march,bist_abort_drain")
      return 1300000;
    return 400000;
  endfunction

  task automatic inject_feedback(input int slice, input int flow, input int link, input int partner, input int seq,
                                 input bit acked, input bit dup, input int sample);
    fb_entry_t entry;
    entry.data = make_feedback(flow, link, partner, seq, acked, dup, sample, random_word());
    entry.link = -1;
    entry.tag = -1;
    fb_queue[slice].push_back(entry);
  endtask

  typedef struct {
    ahb_request_t request;
    bit           error;
    int           mask;
    int           value;
  } access_check_t;

  function automatic access_check_t access_check(input ahb_request_t request, input bit error, input int mask, input int value);
    access_check_t check;
    check.request = request;
    check.error = error;
    check.mask = mask;
    check.value = value;
    return check;
  endfunction

  task automatic expect_pipeline(input access_check_t checks [$], input string what);
    ahb_request_t requests [$];
    ahb_result_t results [$];
    foreach (checks[i])
      requests.push_back(checks[i].request);
    ahb_pipeline(requests, results);
    foreach (checks[i]) begin
      if (results[i].error != checks[i].error)
        fail($sformatf("%s: back-to-back access %0d to 0x%04h got %s", what, i, checks[i].request.addr,
                       results[i].error ? "ERROR" : "OKAY"));
      else if ((results[i].rdata & checks[i].mask) != (checks[i].value & checks[i].mask))
        fail($sformatf("%s: back-to-back read %0d of 0x%04h gave 0x%08h, expected 0x%08h", what, i,
                       checks[i].request.addr, results[i].rdata, checks[i].value));
    end
  endtask

  task automatic read_counters();
    ahb_result_t result;
    ahb_read(ADDR_DROP_COUNT, result);
    if (result.error)
      fail("DROP_COUNT read got ERROR");
    ahb_read(ADDR_LATE_COUNT, result);
    if (result.error)
      fail("LATE_COUNT read got ERROR");
    ahb_read(ADDR_CANCEL_COUNT, result);
    if (result.error)
      fail("CANCEL_COUNT read got ERROR");
  endtask

  task automatic measure_window(input int cycles, input int kind);
    int start;
    start = edge_count + 1;
    wait_core(cycles);
    record_window(start, edge_count + 1, kind);
  endtask

  task automatic edca_random(input int high);
    for (int l = 0; l < 4; l++)
      for (int a = 0; a < 4; a++)
        link_edca[l][a] = random_range(0, high);
  endtask

  // Words loaded on a link for one MPDU since load record first, in load
  // order, C for a copy and X for a cancel. The flow is the global index.
  function automatic string words_for(int first, int link, int flow, int seq);
    string kinds;
    kinds = "";
    for (int i = first; i < loads.size(); i++)
      if (loads[i].link == link && int'(loads[i].word[13:4]) == flow && int'(loads[i].word[25:14]) == seq)
        kinds = {kinds, (loads[i].word[1:0] == 2'd2) ? "X" : "C"};
    return kinds;
  endfunction

  function automatic int load_index(int first, int link, int flow, int seq, int kind);
    for (int i = first; i < loads.size(); i++)
      if (loads[i].link == link && int'(loads[i].word[13:4]) == flow && int'(loads[i].word[25:14]) == seq
          && int'(loads[i].word[1:0]) == kind)
        return i;
    return -1;
  endfunction

  // Drain stops the scripts, so a test that ends with scripted descriptors
  // waits for them first.
  task automatic wait_scripts(input int limit);
    int waited;
    waited = 0;
    while ((script[0].size() + script[1].size() + script[2].size() + script[3].size()) > 0 && waited < limit) begin
      wait_core(1);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("scripted descriptors still waiting after %0d cycles", limit));
  endtask

  // Edge of the feedback transfer of a link's copy, or -1 after the limit
  task automatic wait_feedback(input int slice, input int flow, input int seq, input int link, input int limit,
                               output int edge_n);
    edge_n = -1;
    for (int waited = 0; waited < limit && edge_n < 0; waited++) begin
      for (int i = fbs.size() - 1; i >= 0 && i >= fbs.size() - 32; i--)
        if (fbs[i].slice == slice && int'(fbs[i].data[7:0]) == flow && int'(fbs[i].data[23:12]) == seq
            && int'(fbs[i].data[9:8]) == link)
          edge_n = fbs[i].edge_n;
      if (edge_n < 0)
        wait_core(1);
    end
    if (edge_n < 0)
      fail($sformatf("no feedback of slice %0d flow %0d seq %0d from link %0d within %0d cycles", slice, flow, seq,
                     link, limit));
  endtask

  // ============================================================================
  // Workload
  // ============================================================================

  // Duplicate-heavy traffic with every descriptor stream held valid. Most
  // flows of the mix either drop or hit the forwarding window, so the four
  // links are never the limit and the figure measures the slices.
  task automatic test_workload();
    links_default();
    edca_random(3);
    link_edca_spread = 1;
    flows_standard(6, 8, 16);
    mix_drop = 750;
    mix_dup = 80;
    mix_cold = 10;
    length_low = 64;
    length_high = 1500;
    traffic_start();
    wait_core(400);
    measure_window(3000, WINDOW_FIGURE);
    drain(20000);
    read_counters();
    backlog_experiment();
    workload_figures = 1;
  endtask

  // A decision X on link 0 and probes of length 0 on links 0 and 1 in every
  // slice: a probe goes to link 1 once its prediction includes X.
  task automatic backlog_experiment();
    int worst;
    worst = -1;
    for (int k = 0; k < 4; k++) begin
      set_policy(k, 200, 32'h3);
      set_policy(k, 201, 32'h1);
    end
    for (int l = 0; l < 4; l++)
      for (int a = 0; a < 4; a++)
        link_edca[l][a] = 0;
    link_edca_spread = 0;
    wait_core(40);
    for (int source = 0; source < 4; source++) begin
      int first_handle [4];
      int x_handle;
      int x_edge;
      status_pause = 1;
      wait_core(4);
      for (int k = 0; k < 4; k++) begin
        first_handle[k] = handle_serial;
        for (int i = 0; i < 14; i++) begin
          if (k == source && i == 2) begin
            x_handle = handle_serial;
            script[k].push_back(new_descriptor(k, 201, 1000));
          end
          else
            script[k].push_back(new_descriptor(k, 200, 0));
        end
      end
      wait_core(60);
      drain(4000);

      // Find X and the first probe of each slice that went to link 1 after
      // the last one on link 0. A probe whose tie order puts link 1 first
      // takes it on equal predictions too, so link 1 alone does not show X.
      x_edge = -1;
      foreach (descs[i])
        if (descs[i].data[65:34] == {source[1:0], x_handle[29:0]})
          x_edge = descs[i].edge_n;
      if (x_edge < 0) begin
        fail("backlog experiment: decision X not accepted");
        continue;
      end
      for (int k = 0; k < 4; k++) begin
        int first_edge;
        first_edge = -1;
        foreach (descs[i])
          if (descs[i].slice == k && desc_flow(descs[i].data) == 200 && descs[i].edge_n > x_edge - 2
              && int'(descs[i].data[63:34]) >= first_handle[k]) begin
            int link;
            link = -1;
            foreach (loads[j])
              if (loads[j].word[71:40] == descs[i].data[65:34] && loads[j].word[13:12] == k[1:0])
                link = loads[j].link;
            if (link == 0)
              first_edge = -1;
            else if (link == 1 && first_edge < 0)
              first_edge = descs[i].edge_n;
          end
        if (first_edge < 0)
          fail($sformatf("backlog experiment: no probe of slice %0d saw decision X of slice %0d", k, source));
        else if (first_edge - x_edge - 1 > worst)
          worst = first_edge - x_edge - 1;
      end
    end
    backlog_figure = worst;
  endtask

  // ============================================================================
  // Resets
  // ============================================================================

  // Every access to ID that starts three fabric cycles after the ports open
  // must be OKAY, and none may complete OKAY while the sweep still runs.
  task automatic access_until_open(input int reset_rise_edge, input string what);
    ahb_result_t result;
    int tries;
    realtime late_error;
    tries = 0;
    late_error = -1.0;
    do begin
      ahb_read(ADDR_ID, result);
      tries++;
      if (result.error && ports_open_edge >= 0)
        late_error = result.start_time - ports_open_time;
      if (!result.error && result.done_edge < reset_rise_edge + 256)
        fail($sformatf("%s: access completed OKAY at edge %0d during the sweep", what, result.done_edge));
      if (result.error && ports_open_edge >= 0 && result.start_time > ports_open_time + 3 * fabric_period_ns)
        fail($sformatf("%s: access at %0t got ERROR after the ports opened at %0t", what, result.start_time, ports_open_time));
    end while (result.error && tries < 400);
    if (result.error)
      fail($sformatf("%s: configuration port never reopened", what));
    else if (ports_open_edge >= 0)
      $display("%s: first OKAY access started %0.3f ns after the ports opened, last ERROR at %0.3f ns", what,
               result.start_time - ports_open_time, late_error);
    else if (result.rdata != ID_VALUE)
      fail($sformatf("%s: ID read 0x%08h", what, result.rdata));
  endtask

  task automatic reset_core_mid_traffic(input int cycles, input string what);
    ahb_result_t result;
    int rise_edge;
    real offset;
    offset = 0.05 + (core_period_ns - 0.1) * real'(random_range(0, 999)) / 1000.0;
    core_reset(cycles, offset);
    rise_edge = edge_count + 1;

    // Access in the first fabric cycle after the reset ends
    ahb_read(ADDR_ID, result);
    if (!result.error)
      fail($sformatf("%s: access in the first cycle after the core reset got OKAY", what));
    access_until_open(rise_edge, what);
    wait_ports_open();
  endtask

  // The slave enters reset at the third fabric edge that samples the reset
  // low. A data phase that ends before then completes normally, and one
  // still under way is refused with ERROR once the slave leaves reset.
  task automatic reset_fabric_mid_access(input int cycles, input int delay, input string what);
    reset_fabric_mid_read(cycles, delay, ADDR_ID, ID_VALUE, what);
  endtask

  task automatic reset_fabric_mid_read(input int cycles, input int delay, input int addr, input int value, input string what);
    ahb_result_t result;
    realtime fall_time;
    realtime rise_time;
    fork
      ahb_read(addr, result);
      begin
        repeat (delay)
          @(posedge clk_fabric);
        #(0.4);
        fall_time = $realtime;
        rst_fabric_n = 1'b0;
        repeat (cycles)
          @(posedge clk_fabric);
        #(0.4);
        rise_time = $realtime;
        rst_fabric_n = 1'b1;
        @(posedge clk_fabric);
      end
    join
    if (result.done_time > fall_time + 2.5 * fabric_period_ns) begin
      if (!result.error)
        fail($sformatf("%s: data phase cut by the fabric reset ended OKAY with 0x%08h, expected ERROR", what,
                       result.rdata));
    end
    else if (result.error)
      fail($sformatf("%s: access ended before the fabric reset reached the slave and got ERROR", what));
    else if (result.rdata != value)
      fail($sformatf("%s: access ended before the fabric reset reached the slave and read 0x%08h", what, result.rdata));

    // Access as soon as the slave is out of reset, with its address phase
    // at the third edge after the rise at the earliest
    expect_read(addr, 32'hFFFF_FFFF, value);
  endtask

  task automatic reset_tap_in_shift(input int shifted, input string what);
    bit out;
    tap_go_idle();
    tap_cycle(1, 0, out);
    tap_cycle(0, 0, out);
    tap_cycle(0, 0, out);
    for (int i = 0; i < shifted; i++)
      tap_cycle(0, 1, out);
    tap_reset_pulse(1);
    tap_cycle(0, 0, out);
    tap_expect_idcode(what);
  endtask

  task automatic test_resets();
    ahb_result_t result;
    int access_cycles;
    links_default();
    flows_standard(4, 4, 16);
    mix_drop = 300;
    mix_dup = 150;
    mix_cold = 20;
    for (int k = 0; k < 4; k++)
      gen_rate[k] = 800;
    traffic_start();
    wait_core(300);

    // Each reset alone in mid-traffic
    reset_core_mid_traffic(8 + random_range(0, 4), "core reset in traffic");
    wait_core(300);
    expect_write(policy_address(2, 44), 32'h0000_0123);
    expect_write(ADDR_INIT_COST, 32'h0000_0777);
    reset_fabric_mid_access(8 + random_range(0, 4), 2, "fabric reset in traffic");
    expect_read(policy_address(2, 44), 32'hFFFF_FFFF, 32'h0000_0123);
    expect_read(ADDR_INIT_COST, 32'h0000_FFFF, 32'h0000_0777);
    wait_core(200);
    reset_tap_in_shift(10, "after trst_n in traffic");
    wait_core(200);

    // Minimum lengths alone
    reset_core_mid_traffic(8, "minimum core reset");
    wait_core(200);
    reset_fabric_mid_access(8, 3, "minimum fabric reset");
    reset_tap_in_shift(5, "after minimum trst_n");

    // Minimum lengths together
    fork
      core_reset(8, 0.43);
      fabric_reset(8, 0.61);
      tap_reset_pulse(1);
    join
    begin
      bit out;
      tap_cycle(0, 0, out);
      tap_expect_idcode("after all resets");
    end
    access_until_open(resets[resets.size() - 1].rise_edge, "all resets");
    wait_ports_open();
    wait_core(200);

    // Core reset in each cycle of an AHB access through the bridge
    traffic_stop();
    ahb_read(ADDR_ID, result);
    access_cycles = result.cycles;
    for (int delay = 0; delay <= access_cycles + 1; delay++) begin
      int fall_edge;
      realtime fall_time;
      fork
        ahb_write(ADDR_INIT_COST, 32'h0000_0700 + delay, result);
        begin
          repeat (delay + 1)
            @(posedge clk_fabric);
          #(0.3);
          fall_time = $realtime;
          rst_core_n = 1'b0;
          wait_core(8);
          #(0.2);
          rst_core_n = 1'b1;
        end
      join
      if (!result.error && result.done_time > fall_time + 4 * core_period_ns + 4 * fabric_period_ns)
        fail($sformatf("AHB write ended OKAY %0t after the core reset fell at %0t", result.done_time, fall_time));
      access_until_open(resets[resets.size() - 1].rise_edge, $sformatf("core reset %0d cycles into an access", delay));
      wait_ports_open();
      expect_read(ADDR_INIT_COST, 32'h0000_FFFF, 32'h0000_0800);
    end

    // Core reset in each cycle of two back-to-back accesses, the second
    // waiting in its data phase for the handshake of the first
    for (int delay = 0; delay <= 2 * access_cycles + 2; delay++) begin
      ahb_request_t requests [$];
      ahb_result_t results [$];
      realtime fall_time;
      requests.push_back(ahb_request(1, ADDR_INIT_COST, 2, 32'h0000_0600 + delay));
      requests.push_back(ahb_request(0, ADDR_ID, 2, 0));
      fork
        ahb_pipeline(requests, results);
        begin
          repeat (delay + 1)
            @(posedge clk_fabric);
          #(0.3);
          fall_time = $realtime;
          rst_core_n = 1'b0;
          wait_core(8);
          #(0.2);
          rst_core_n = 1'b1;
        end
      join
      foreach (results[i])
        if (!results[i].error && results[i].done_time > fall_time + 4 * core_period_ns + 4 * fabric_period_ns)
          fail($sformatf("back-to-back access %0d ended OKAY %0t after the core reset fell at %0t", i,
                         results[i].done_time, fall_time));
      if (!results[1].error && results[1].rdata != ID_VALUE)
        fail($sformatf("ID read behind a write read 0x%08h across a core reset", results[1].rdata));
      access_until_open(resets[resets.size() - 1].rise_edge, $sformatf("core reset %0d cycles into two accesses", delay));
      wait_ports_open();
      expect_read(ADDR_INIT_COST, 32'h0000_FFFF, 32'h0000_0800);
    end

    // Fabric reset in each cycle of an AHB access, then of a policy read
    // that waits for a descriptor cycle under traffic
    for (int delay = 0; delay <= access_cycles + 1; delay++)
      reset_fabric_mid_access(8, delay, $sformatf("fabric reset %0d cycles into an access", delay));
    expect_write(policy_address(2, 44), 32'h0000_0321);
    links_wake();
    traffic_start();
    for (int delay = 0; delay <= access_cycles + 10; delay++)
      reset_fabric_mid_read(8, delay, policy_address(2, 44), 32'h0000_0321,
                            $sformatf("fabric reset %0d cycles into a policy read", delay));
    traffic_stop();

    // Core reset in each core cycle of the BIST start crossing
    for (int delay = 0; delay < 6; delay++) begin
      bit out;
      logic [63:0] value;
      tap_instruction(OP_BIST_CTRL);
      tap_cycle(1, 0, out);
      tap_cycle(0, 0, out);
      tap_cycle(0, 0, out);
      tap_cycle(1, 1, out);
      tap_cycle(1, 0, out);
      @(negedge tck);
      tms <= 1'b0;
      repeat (delay)
        @(posedge clk_core);
      #(0.3);
      rst_core_n = 1'b0;
      bist_expected = 1;
      wait_core(8);
      #(0.2);
      rst_core_n = 1'b1;
      @(posedge tck);
      tap_bist_run(0);
      bist_expected = 1;
      wait_ports_open();
      wait_core(300);
      wait_ports_open();
      bist_expected = 0;
      expect_read(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
    end

    // TAP reset in each core cycle of the BIST start crossing
    for (int delay = 0; delay < 6; delay++) begin
      bit out;
      tap_instruction(OP_BIST_CTRL);
      tap_cycle(1, 0, out);
      tap_cycle(0, 0, out);
      tap_cycle(0, 0, out);
      tap_cycle(1, 1, out);
      tap_cycle(1, 0, out);
      bist_expected = 1;
      @(negedge tck);
      tms <= 1'b0;
      repeat (delay)
        @(posedge clk_core);
      #(0.3);
      trst_n = 1'b0;
      @(posedge tck);
      #(tck_period_ns / 4.0);
      trst_n = 1'b1;
      tap_cycle(0, 0, out);
      tap_expect_idcode("after trst_n in the BIST crossing");
      wait_core(300);
      wait_ports_open();
      bist_expected = 0;
      expect_read(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
    end

    // Resets in test mode, where the synchronizers are bypassed: the slave
    // closes at once and the ready outputs fall by the second core edge
    test_mode = 1'b1;
    wait_core(20);
    fork
      begin
        @(posedge clk_core);
        #(0.43);
        rst_core_n = 1'b0;
        repeat (2)
          @(posedge clk_core);
        #(0.1);
        if (desc_ready_port !== 4'h0 || fb_ready_port !== 4'h0 || st_ready_port !== 4'h0)
          fail("ready outputs still high two core edges into a core reset in test mode");
        wait_core(8);
        #(0.43);
        rst_core_n = 1'b1;
      end
      begin
        @(posedge clk_fabric);
        #(0.61);
        rst_fabric_n = 1'b0;
        @(posedge clk_fabric);
        #(0.1);
        if (ahb_hreadyout !== 1'b0)
          fail("ahb_hreadyout still high one fabric edge into a fabric reset in test mode");
        repeat (8)
          @(posedge clk_fabric);
        #(0.61);
        rst_fabric_n = 1'b1;
      end
    join
    wait_ports_open();
    repeat (4)
      @(posedge clk_fabric);
    expect_read(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
    expect_read(ADDR_INIT_COST, 32'h0000_FFFF, 32'h0000_0800);
    test_mode = 1'b0;
    wait_core(20);

    // Traffic after everything
    links_wake();
    traffic_start();
    wait_core(400);
    drain(20000);
    read_counters();
  endtask

  task automatic test_ready_edges();
    links_default();
    flows_standard(2, 4, 16);
    mix_drop = 200;
    mix_dup = 200;
    traffic_start();
    wait_core(200);
    for (int i = 0; i < 6; i++) begin
      real offset;
      offset = 0.03 + (core_period_ns - 0.06) * real'(random_range(0, 999)) / 1000.0;
      core_reset(8 + random_range(0, 3), offset);
      wait_ports_open();
      wait_core(100 + random_range(0, 50));
    end
    drain(20000);
  endtask

  // ============================================================================
  // Back-pressure, saturation and errors
  // ============================================================================

  task automatic test_pressure();
    ahb_result_t result;
    links_default();
    flows_standard(4, 6, 16);
    for (int k = 0; k < 4; k++) begin
      set_policy(k, 60, 32'h8);
      set_policy(k, 61, 32'h18);
      drop_flows[k].push_back(60);
      drop_flows[k].push_back(61);
    end
    link_up_setting[3] = 0;
    mix_drop = 250;
    mix_dup = 200;
    mix_cold = 60;
    for (int k = 0; k < 4; k++) begin
      gen_rate[k] = 600;
      fb_rate[k] = 500;
    end
    for (int l = 0; l < 4; l++) begin
      link_ready_rate[l] = 600;
      link_stop_rate[l] = 100;
      link_capacity[l] = 8;
    end
    status_low = 1;
    status_high = 30;
    traffic_start();
    wait_core(1500);

    // Link 3 comes up; its cancels back up behind a stalled link 2
    link_up_setting[3] = 1;
    for (int l = 0; l < 4; l++) begin
      link_ready_rate[l] = 1000;
      link_stop_rate[l] = 0;
    end
    mix_dup = 500;
    mix_drop = 100;
    edca_random(40);
    link_edca_spread = 8;
    link_ready_force_low[2] = 1;
    wait_core(200);
    link_ready_force_low[2] = 0;
    wait_core(300);

    // Full forwarding windows: many flows with feedback
    mix_cold = 600;
    cold_low = 64;
    cold_high = 199;
    wait_core(600);
    mix_cold = 20;

    // Saturation of cost, airtime, backlog and prediction
    length_low = 16000;
    length_high = 16383;
    sample_force = 65535;
    status_low = 200;
    status_high = 400;
    wait_core(800);
    sample_force = 0;
    length_low = 0;
    length_high = 40;
    status_low = 2;
    status_high = 10;
    wait_core(800);
    sample_force = -1;
    length_low = 64;
    length_high = 1500;

    // Acknowledgments for unknown and overwritten duplicates
    for (int i = 0; i < 6; i++)
      inject_feedback(0, 16, 0, 1, 1000 + i * 40, 1, 1, 2000);
    for (int i = 0; i < 6; i++)
      inject_feedback(0, 16, 1, 0, 1000 + i * 40, 1, 1, 2000);
    for (int i = 0; i < 4; i++)
      inject_feedback(1, 17, 2, 3, 4000 + i, 1, 1, 2000);
    inject_feedback(1, 17, 3, 2, 10, 1, 1, 2000);
    inject_feedback(2, 250, 3, 1, 77, 1, 1, 2000);
    inject_feedback(2, 250, 3, 1, 77, 0, 1, 2000);
    wait_core(300);
    drain(30000);

    // Counters, exact once idle, then cleared
    read_counters();
    expect_write(ADDR_DROP_COUNT, 32'h1234);
    expect_write(ADDR_LATE_COUNT, 0);
    expect_write(ADDR_CANCEL_COUNT, 32'hFFFF_FFFF);
    expect_read(ADDR_DROP_COUNT, 32'hFFFF_FFFF, 0);
    expect_read(ADDR_LATE_COUNT, 32'hFFFF_FFFF, 0);
    expect_read(ADDR_CANCEL_COUNT, 32'hFFFF_FFFF, 0);

    // Configuration errors and read-only registers
    expect_error(0, ADDR_ID, 0, "byte");
    expect_error(1, ADDR_INIT_COST, 1, "halfword");
    expect_error(0, ADDR_PARAM, 3, "doubleword");
    expect_error(1, policy_address(1, 3), 4, "wide");
    expect_error(0, ADDR_STATUS + 1, 2, "unaligned");
    expect_error(1, ADDR_INIT_COST + 2, 2, "unaligned");
    expect_error(0, policy_address(2, 9) + 3, 2, "unaligned");
    expect_error(0, 16'h001C, 2, "unmapped");
    expect_error(1, 16'h0800, 2, "unmapped");
    expect_error(0, 16'h0FFC, 2, "unmapped");
    expect_error(0, 16'h2000, 2, "unmapped");
    expect_error(1, 16'hFFFC, 2, "unmapped");
    expect_write(ADDR_ID, 32'hFFFF_FFFF);
    expect_write(ADDR_PARAM, 32'h0);
    expect_write(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_read(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
    expect_read(ADDR_PARAM, 32'h0000_FF00, 32'h0000_0C00);
    expect_read(ADDR_STATUS, 32'h3, 32'h1);
    for (int trans = 0; trans < 2; trans++) begin
      ahb_transfer(trans[0], ADDR_INIT_COST, 2, 32'h0000_0111, trans, result);
      if (result.error || result.cycles != 2)
        fail($sformatf("%s transfer took %0d cycles, error %0d", trans ? "BUSY" : "IDLE", result.cycles, result.error));
    end
    expect_read(ADDR_INIT_COST, 32'h0000_FFFF, 32'h0000_0800);
    expect_write(ADDR_INIT_COST, 32'h0000_0A5C);
    expect_read(ADDR_INIT_COST, 32'h0000_FFFF, 32'h0000_0A5C);
    set_policy(3, 201, 32'hFFFF_F0E5);
    expect_read(policy_address(3, 201), 32'hFFFF_FFFF, 32'hFFFF_F0E5);
    expect_read(policy_address(3, 202), 32'hFFFF_FFFF, 32'h0000_000F);

    // The same kinds of access back to back, errors included
    begin
      access_check_t checks [$];
      checks.push_back(access_check(ahb_request(1, ADDR_INIT_COST, 2, 32'h0000_0B17), 0, 0, 0));
      checks.push_back(access_check(ahb_request(0, ADDR_INIT_COST, 2, 0), 0, 32'h0000_FFFF, 32'h0000_0B17));
      checks.push_back(access_check(ahb_request(0, ADDR_ID, 2, 0), 0, 32'hFFFF_FFFF, ID_VALUE));
      checks.push_back(access_check(ahb_request(0, ADDR_ID, 0, 0), 1, 0, 0));
      checks.push_back(access_check(ahb_request(1, policy_address(1, 50), 2, 32'h0000_0213), 0, 0, 0));
      checks.push_back(access_check(ahb_request(0, policy_address(1, 50), 2, 0), 0, 32'hFFFF_FFFF, 32'h0000_0213));
      checks.push_back(access_check(ahb_request(1, 16'h001C, 2, 32'h1), 1, 0, 0));
      checks.push_back(access_check(ahb_request(1, ADDR_INIT_COST + 2, 2, 32'h1), 1, 0, 0));
      checks.push_back(access_check(ahb_request(0, ADDR_PARAM, 2, 0), 0, 32'h0000_FF00, 32'h0000_0C00));
      checks.push_back(access_check(ahb_request(1, ADDR_INIT_COST, 1, 32'h0000_0123), 1, 0, 0));
      checks.push_back(access_check(ahb_request(0, ADDR_INIT_COST, 2, 0), 0, 32'h0000_FFFF, 32'h0000_0B17));
      checks.push_back(access_check(ahb_request(1, ADDR_STATUS, 2, 32'h0), 0, 0, 0));
      checks.push_back(access_check(ahb_request(0, ADDR_STATUS, 2, 0), 0, 32'h3, 32'h1));
      checks.push_back(access_check(ahb_request(0, policy_address(1, 51), 2, 0), 0, 32'hFFFF_FFFF, 32'h0000_000F));
      expect_pipeline(checks, "idle block");
    end

    edca_fields();
  endtask

  // Every bit of every EDCA delay, set and clear, against a neighbouring
  // link whose delay sits one unit below the bit. Probes of length 0 add no
  // airtime and no backlog, so the two delays alone pick the link.
  task automatic edca_fields();
    int tid [4];
    tid = '{0, 1, 4, 6};
    for (int k = 0; k < 4; k++) begin
      set_policy(k, 232, 32'h3 | (tid[k] << 8));
      set_policy(k, 233, 32'hC | (tid[k] << 8));
    end
    link_edca_spread = 0;
    for (int b = 0; b < 7; b++)
      for (int raised = 0; raised < 2; raised++)
        for (int odd = 0; odd < 2; odd++) begin
          for (int l = 0; l < 4; l++)
            for (int a = 0; a < 4; a++)
              link_edca[l][a] = (l % 2 != odd) ? (1 << b) - 1 : raised ? 1 << b : 0;
          links_wake();
          for (int k = 0; k < 4; k++) begin
            script[k].push_back(new_descriptor(k, 232, 0));
            script[k].push_back(new_descriptor(k, 233, 0));
          end
          wait_core(8);
        end
    drain(2000);
  endtask

  // ============================================================================
  // TAP and BIST
  // ============================================================================

  task automatic bist_wait_done(output logic [28:0] status);
    int polls;
    polls = 0;
    do begin
      tap_bist_status(status);
      polls++;
    end while (!status[0] && polls < 40);
    if (!status[0])
      fail("BIST did not finish");
  endtask

  task automatic test_tap_bist();
    logic [63:0] value;
    logic [28:0] status;
    ahb_result_t result;
    bit out;

    // Blind IDCODE after trst_n, in the first TCK cycle
    tap_reset_pulse(1);
    tap_cycle(0, 0, out);
    tap_expect_idcode("blind after trst_n");

    // IDCODE through its opcode and after Test-Logic-Reset by TMS
    tap_instruction(OP_IDCODE);
    tap_expect_idcode("after loading IDCODE");
    tap_instruction(OP_BYPASS);
    tap_go_idle();
    tap_expect_idcode("after Test-Logic-Reset by TMS");

    // IDCODE through Pause-IR and Pause-DR
    begin
      logic [7:0] captured;
      logic [31:0] code;
      tap_cycle(1, 0, out);
      tap_cycle(1, 0, out);
      tap_cycle(0, 0, out);
      tap_cycle(0, 0, out);
      for (int i = 0; i < 8; i++) begin
        tap_cycle(i == 3 || i == 7, OP_IDCODE >> i, out);
        captured[i] = out;
        if (i == 3) begin
          tap_cycle(0, 0, out);
          tap_cycle(0, 0, out);
          tap_cycle(1, 0, out);
          tap_cycle(0, 0, out);
        end
      end
      tap_cycle(1, 0, out);
      tap_cycle(0, 0, out);
      if (captured !== 8'b1000_0001)
        fail($sformatf("instruction register captured %b through Pause-IR", captured));
      tap_cycle(1, 0, out);
      tap_cycle(0, 0, out);
      tap_cycle(0, 0, out);
      for (int i = 0; i < 32; i++) begin
        tap_cycle(i == 11 || i == 31, 0, out);
        code[i] = out;
        if (i == 11) begin
          tap_cycle(0, 0, out);
          tap_cycle(1, 0, out);
          tap_cycle(0, 0, out);
        end
      end
      tap_cycle(1, 0, out);
      tap_cycle(0, 0, out);
      if (code !== IDCODE_VALUE)
        fail($sformatf("IDCODE through Pause-DR read 0x%08h", code));
    end

    // BYPASS and unlisted opcodes
    for (int i = 0; i < 4; i++) begin
      int opcode;
      opcode = (i == 0) ? 8'hFF : (i == 1) ? 8'h5A : (i == 2) ? 8'h00 : 8'h12;
      tap_instruction(opcode);
      tap_data(16, 64'hB3C5, value);
      if (value[0] !== 1'b0 || value[15:1] !== 15'(64'hB3C5))
        fail($sformatf("opcode 0x%02h does not act as BYPASS: shifted out 0x%04h", opcode, value[15:0]));
    end

    // Scans with no shift: an empty DR scan leaves IDCODE selected, and an
    // empty IR scan updates the captured 10000001, an unlisted opcode
    tap_instruction(OP_IDCODE);
    tap_empty_scan(0);
    tap_expect_idcode("after an empty DR scan");
    tap_empty_scan(1);
    tap_data(16, 64'h6D29, value);
    if (value[0] !== 1'b0 || value[15:1] !== 15'(64'h6D29))
      fail($sformatf("empty IR scan did not select BYPASS: shifted out 0x%04h", value[15:0]));

    // BIST during traffic
    links_default();
    flows_standard(4, 6, 16);
    mix_drop = 300;
    mix_dup = 150;
    mix_cold = 20;
    traffic_start();
    wait_core(300);
    expect_write(ADDR_INIT_COST, 32'h0000_0640);
    set_policy(0, 5, 32'h0000_0313);
    wait_core(100);
    tap_instruction(OP_BIST_CTRL);
    tap_data(1, 64'h1, value);
    bist_expected = 1;
    if (value[0] !== 1'b0)
      fail("BIST_CTRL captured 1 before the first start");

    // An empty scan of BIST_CTRL writes back the run bit it captured
    tap_empty_scan(0);
    wait_core(200);
    ahb_read(ADDR_STATUS, result);
    if (!result.error)
      fail("STATUS read during BIST got OKAY");
    ahb_write(policy_address(1, 7), 32'h2, result);
    if (!result.error)
      fail("policy write during BIST got OKAY");
    bist_wait_done(status);
    if (status[12:1] !== 12'h0)
      fail($sformatf("BIST fail bits 0x%03h", status[12:1]));
    // Fault-free signature of the five engines, Test Access and Reset section 2.3
    if (status[28:13] !== 16'h86BD)
      fail($sformatf("BIST signature 0x%04h, expected 0x86BD", status[28:13]));
    tap_instruction(OP_BIST_CTRL);
    tap_data(1, 64'h1, value);
    if (value[0] !== 1'b1)
      fail("BIST_CTRL did not capture its run bit");
    wait_ports_open();
    wait_core(20);
    expect_read(policy_address(0, 5), 32'hFFFF_FFFF, 32'h0000_000F);
    expect_read(ADDR_INIT_COST, 32'h0000_FFFF, 32'h0000_0640);
    expect_read(ADDR_STATUS, 32'h3, 32'h1);
    wait_core(400);

    // BIST aborted by trst_n
    tap_bist_run(0);
    tap_bist_run(1);
    wait_core(1200);
    tap_reset_pulse(1);
    tap_cycle(0, 0, out);
    tap_expect_idcode("after trst_n aborted BIST");
    wait_core(300);
    wait_ports_open();
    tap_bist_status(status);
    if (status[0] !== 1'b0)
      fail("BIST_STATUS shows done after trst_n aborted BIST");
    wait_core(400);

    // BIST aborted by clearing the run bit
    tap_bist_run(1);
    wait_core(600);
    tap_bist_run(0);
    wait_core(300);
    wait_ports_open();
    tap_bist_status(status);
    if (status[0] !== 1'b0)
      fail("BIST_STATUS shows done after an aborted run");
    wait_core(400);
    drain(20000);
    read_counters();
    bist_late_aborts();
    bist_closing_accesses();
  endtask

  // Two back-to-back ID reads at each fabric cycle around the closing of the
  // configuration port by BIST, the second waiting in its data phase
  task automatic bist_closing_accesses();
    for (int delay = 0; delay < 9; delay++) begin
      logic [63:0] value;
      ahb_request_t requests [$];
      ahb_result_t results [$];
      requests.push_back(ahb_request(0, ADDR_ID, 2, 0));
      requests.push_back(ahb_request(0, ADDR_ID, 2, 0));
      tap_instruction(OP_BIST_CTRL);
      fork
        begin
          tap_data(1, 64'h1, value);
          bist_expected = 1;
        end
        begin
          repeat (5)
            @(negedge tck);
          #(tck_period_ns - (8 - delay) * fabric_period_ns);
          ahb_pipeline(requests, results);
        end
      join
      foreach (results[i])
        if (!results[i].error && results[i].rdata != ID_VALUE)
          fail($sformatf("ID read %0d at the start of BIST read 0x%08h", i, results[i].rdata));
      wait (desc_ready_port === 4'h0);
      wait_ports_open();
      tap_bist_run(0);
      wait_core(20);
    end
  endtask

  // Start BIST on an idle block and return the time of the scan's end
  task automatic bist_start_idle(output realtime start);
    logic [63:0] value;
    tap_instruction(OP_BIST_CTRL);
    tap_data(1, 64'h1, value);
    start = $realtime;
    bist_expected = 1;
  endtask

  // A reference run gives the time from the start to the reopening of the
  // ports, which follow the end of BIST by the sweep. trst_n then falls a
  // few core cycles before that end in later runs, while the signature is
  // being formed, and the aborted run must not show done.
  task automatic bist_late_aborts();
    realtime start;
    realtime reference;
    logic [28:0] status;
    int lead [3] = '{6, 9, 13};
    bist_start_idle(start);
    wait (desc_ready_port === 4'h0);
    wait_ports_open();
    reference = $realtime - start;
    tap_bist_status(status);
    if (status[0] !== 1'b1 || status[28:13] !== 16'h86BD)
      fail($sformatf("reference BIST status 0x%08h", status));
    tap_bist_run(0);
    wait_core(40);
    foreach (lead[i]) begin
      bit out;
      bist_start_idle(start);
      #(reference - (real'(260 + lead[i]) * core_period_ns));
      trst_n = 1'b0;
      @(posedge tck);
      #(tck_period_ns / 4.0);
      trst_n = 1'b1;
      tap_cycle(0, 0, out);
      wait (desc_ready_port === 4'h0);
      wait_ports_open();
      tap_bist_status(status);
      if (status[0] !== 1'b0)
        fail($sformatf("BIST_STATUS shows done after trst_n fell %0d core cycles before the end of BIST", lead[i]));
      wait_core(40);
    end
  endtask

  `include "jacinth_tb_bist.svh"

  // ============================================================================
  // Review findings
  // ============================================================================

  // R1: misses and hits back to back under saturated streams, fixed latency
  task automatic test_r1_misses();
    links_default();
    flows_clear();
    for (int l = 0; l < 4; l++)
      link_capacity[l] = 64;
    link_feedback_on = 0;
    for (int k = 1; k < 4; k++)
      for (int i = 0; i < 4; i++) begin
        set_policy(k, 40 + i, 32'h0);
        drop_flows[k].push_back(40 + i);
      end
    for (int i = 0; i < 8; i++)
      hot_flows[0].push_back(i);
    mix_drop = 1000;
    traffic_start();
    wait_core(100);
    for (int i = 0; i < 8; i++)
      inject_feedback(0, i, i % 4, 0, 0, 1, 0, 2048);
    wait_core(100);
    for (int i = 0; i < 300; i++) begin
      inject_feedback(0, 100 + (i % 150), i % 4, 0, i, i % 2, 0, 1500 + i);
      inject_feedback(0, i % 8, (i + 1) % 4, 0, i, 1, 0, 1900 + i);
    end
    measure_window(900, WINDOW_LATENCY);
    drain(20000);
    link_feedback_on = 1;
  endtask

  // R2: 64 duplicate acknowledgments for hot flows under saturated streams
  task automatic test_r2_ack_burst();
    links_default();
    flows_standard(4, 8, 8);
    link_feedback_on = 0;
    mix_drop = 800;
    mix_dup = 0;
    traffic_start();
    wait_core(100);
    for (int i = 0; i < 8; i++)
      inject_feedback(0, 16 + i, 0, 1, 0, 0, 0, 2048);
    for (int i = 0; i < 8; i++)
      inject_feedback(0, i, 0, 1, 0, 0, 0, 2048);
    wait_core(100);
    for (int i = 0; i < 64; i++)
      inject_feedback(0, 16 + (i % 8), i % 4, (i + 1 + i / 4) % 4, 100 + i, 1, 1, 2048);
    measure_window(400, WINDOW_HITS);
    drain(20000);
    link_feedback_on = 1;
    read_counters();
  endtask

  // R3: one flow with many duplicates in flight, acknowledged out of order
  task automatic test_r3_out_of_order();
    int seqs [$];
    int base;
    links_default();
    flows_clear();
    link_feedback_on = 0;
    for (int l = 0; l < 4; l++)
      link_capacity[l] = 64;
    set_policy(1, 33, 32'h0000_0513);
    base = next_seq[256 + 33];
    for (int i = 0; i < 32; i++)
      script[1].push_back(new_descriptor(1, 33, 200 + i));
    wait_core(120);
    for (int i = 0; i < 32; i++) begin
      seqs.push_back(base + i);
      seqs.push_back(base + i);
    end
    for (int i = seqs.size() - 1; i > 0; i--) begin
      int j;
      int swap;
      j = random_range(0, i);
      swap = seqs[i];
      seqs[i] = seqs[j];
      seqs[j] = swap;
    end
    for (int i = 0; i < seqs.size(); i++)
      inject_feedback(1, 33, i % 2, (i + 1) % 2, seqs[i], 1, 1, 2048);
    wait_core(300);
    drain(20000);
    link_feedback_on = 1;
    read_counters();
  endtask

  // R4: policy accesses under saturated streams finish in bounded time
  task automatic test_r4_policy();
    ahb_result_t result;
    int idle_cycles;
    int bound;
    links_default();
    flows_standard(4, 4, 16);
    ahb_read(policy_address(0, 3), result);
    idle_cycles = result.cycles;
    mix_drop = 800;
    mix_dup = 60;
    traffic_start();
    wait_core(300);
    bound = idle_cycles + int'($ceil(17.0 * core_period_ns / fabric_period_ns)) + 3;
    begin
      int start;
      start = edge_count + 1;
      for (int i = 0; i < 40; i++) begin
        int slice;
        int flow;
        slice = i % 4;
        flow = random_range(0, 15);
        if (i % 3 == 2)
          ahb_read(policy_address(slice, flow), result);
        else
          ahb_write(policy_address(slice, flow), (i % 5 == 0) ? 32'h0000_0213 : 32'h0000_0106 | (i & 1), result);
        if (result.error)
          fail($sformatf("policy access %0d got ERROR", i));
        if (result.cycles > bound)
          fail($sformatf("policy access %0d took %0d fabric cycles under load, bound %0d", i, result.cycles, bound));
      end
      record_window(start, edge_count + 1, WINDOW_POLICY);
    end

    // A read right behind a posted write of the same word returns the new word
    for (int i = 0; i < 12; i++) begin
      access_check_t checks [$];
      int slice;
      int flow;
      int value;
      slice = i % 4;
      flow = random_range(0, 15);
      value = (i % 2) ? 32'h0000_0413 : 32'h0000_0106 | (i & 8);
      checks.push_back(access_check(ahb_request(1, policy_address(slice, flow), 2, value), 0, 0, 0));
      checks.push_back(access_check(ahb_request(0, policy_address(slice, flow), 2, 0), 0, 32'hFFFF_FFFF, value));
      if (i % 3 == 0)
        checks.push_back(access_check(ahb_request(0, policy_address(slice, flow ^ 1), 2, 0), 0, 0, 0));
      expect_pipeline(checks, "policy under load");
    end
    drain(20000);
  endtask

  // R5: backlogs return to zero once duplicate-heavy traffic stops
  task automatic test_r5_drain();
    links_default();
    edca_random(2);
    flows_standard(2, 8, 8);
    mix_drop = 200;
    mix_dup = 600;
    length_low = 500;
    length_high = 4000;
    for (int l = 0; l < 4; l++)
      link_service[l] = 600;
    traffic_start();
    wait_core(2500);
    drain(30000);
    for (int l = 0; l < 4; l++) begin
      if (link_total_added[l] != link_total_drained[l])
        fail($sformatf("link %0d model: %0d ns added, %0d ns drained", l, link_total_added[l], link_total_drained[l]));
      for (int a = 0; a < 4; a++)
        link_edca[l][a] = 0;
    end
    link_edca[2][0] = 1;
    wait_core(40);
    for (int k = 0; k < 4; k++) begin
      set_policy(k, 210, 32'h1F);
      set_policy(k, 211, 32'h9);
      set_policy(k, 212, 32'hA);
      set_policy(k, 213, 32'hC);
      for (int f = 210; f < 214; f++)
        script[k].push_back(new_descriptor(k, f, 0));
      script[k].push_back(new_descriptor(k, 213, 3));
    end
    wait_core(100);
    drain(10000);
  endtask

  // R10: every slice picks link 0 while it is stalled
  task automatic test_r10_conflict();
    links_default();
    flows_clear();
    for (int k = 0; k < 4; k++) begin
      hot_flows[k].push_back(90);
      hot_flows[k].push_back(91);
      set_policy(k, 91, 32'h1);
    end
    length_low = 0;
    length_high = 0;
    for (int l = 0; l < 4; l++)
      link_capacity[l] = 64;
    traffic_start();
    wait_core(60);
    for (int i = 0; i < 3; i++) begin
      link_ready_force_low[0] = 1;
      wait_core(20 + 10 * i);
      link_ready_force_low[0] = 0;
      wait_core(80);
    end
    link_ready_rate[0] = 500;
    wait_core(300);
    link_ready_rate[0] = 1000;
    link_ready_force_low[0] = 1;
    wait_core(1);
    link_ready_force_low[0] = 0;
    wait_core(200);
    drain(20000);
    stall_patterns();
  endtask

  // Every set of stalled links under copies and duplicates on every link
  // and pair, with idle cycles in each slice
  task automatic stall_patterns();
    int pairs [4] = '{32'h13, 32'h16, 32'h1C, 32'h19};
    links_default();
    flows_clear();
    for (int k = 0; k < 4; k++) begin
      for (int l = 0; l < 4; l++) begin
        set_policy(k, 150 + l, 32'h1 << l);
        hot_flows[k].push_back(150 + l);
        set_policy(k, 154 + l, pairs[l] | ((l + k) << 8));
        dup_flows[k].push_back(154 + l);
      end
      gen_rate[k] = 400 + 150 * k;
    end
    mix_dup = 350;
    length_low = 0;
    length_high = 300;
    for (int l = 0; l < 4; l++)
      link_capacity[l] = 64;
    traffic_start();
    wait_core(40);
    for (int pattern = 0; pattern < 16; pattern++) begin
      for (int l = 0; l < 4; l++)
        link_ready_force_low[l] = pattern[l];
      wait_core(30);
      for (int l = 0; l < 4; l++)
        link_ready_force_low[l] = 0;
      wait_core(12);
    end
    for (int round = 0; round < 24; round++) begin
      for (int l = 0; l < 4; l++)
        link_ready_force_low[l] = random_chance(500);
      wait_core(random_range(3, 20));
    end
    drain(20000);
    turn_patterns();
  endtask

  // For every set of free output registers, heads of three slices wait on a
  // stopped link 0 while the slice that holds the turn has none, so the
  // turn must pass on to the first of them. Links outside the set hold a
  // copy with their ready low.
  task automatic turn_patterns();
    links_default();
    flows_clear();
    for (int k = 0; k < 4; k++)
      for (int l = 0; l < 4; l++)
        set_policy(k, 160 + l, 32'h1 << l);
    for (int l = 0; l < 4; l++)
      link_capacity[l] = 64;
    wait_core(40);
    for (int free = 0; free < 16; free++)
      for (int round = 0; round < 2; round++) begin
        for (int l = 0; l < 4; l++)
          if (!free[l]) begin
            link_ready_force_low[l] = 1;
            script[0].push_back(new_descriptor(0, 160 + l, 64));
          end
        wait_core(24 + round);
        link_stop_force[0] = 1;
        wait_core(3);
        for (int i = 0; i < 3; i++) begin
          script[3 - round - i].push_back(new_descriptor(3 - round - i, 160, 64));
          wait_core(6);
        end
        wait_core(12);
        link_stop_force[0] = 0;
        for (int l = 0; l < 4; l++)
          link_ready_force_low[l] = 0;
        wait_core(30);
      end
    drain(20000);
  endtask

  // ============================================================================
  // Cases
  // ============================================================================

  // Case 1: a link that frees an entry only after its feedback is taken
  task automatic test_full_link();
    int earlier [4];
    links_default();
    flows_clear();
    link_hold[1] = 1;
    link_capacity[1] = 6;
    link_service[1] = 900;
    ack_rate = 1000;
    for (int k = 0; k < 4; k++) begin
      set_policy(k, 70, 32'h13);
      set_policy(k, 71, 32'h2);
      set_policy(k, 72, 32'h3);
      hot_flows[k].push_back(70);
      hot_flows[k].push_back(71);
      hot_flows[k].push_back(72);
    end
    traffic_start();
    for (int phase = 0; phase < 4; phase++) begin
      for (int k = 0; k < 4; k++)
        earlier[k] = accepted_total[k];
      wait_core(500);
      for (int k = 0; k < 4; k++)
        if (accepted_total[k] - earlier[k] < 20)
          fail($sformatf("slice %0d accepted %0d descriptors in 500 cycles with link 1 full", k, accepted_total[k] - earlier[k]));
    end
    drain(20000);
    link_hold[1] = 0;
  endtask

  // Sequence numbers of one flow from base 0: in the window, repeated, just
  // ahead, at the far edge of ahead, just behind and far behind.
  int bound_seqs [12] = '{51, 51, 52, 1, 2048, 4045, 1996, 4044, 2048, 1993, 1994, 4043};

  // Case 2: acknowledgments behind the window still cancel, also after a reset
  task automatic test_late_ack();
    int g;
    links_default();
    flows_clear();
    g = 30;
    set_policy(0, 30, 32'h13);
    for (int i = 0; i < 10; i++)
      script[0].push_back(new_descriptor(0, 30, 100));
    wait_core(150);
    next_seq[g] = 100;
    script[0].push_back(new_descriptor(0, 30, 100));
    wait_core(150);
    inject_feedback(0, 30, 0, 1, 5, 1, 1, 2048);
    inject_feedback(0, 30, 1, 0, 60, 1, 1, 2048);
    inject_feedback(0, 30, 0, 1, 48, 1, 1, 2048);

    // Edges of the window and of the half range, on a flow of its own
    foreach (bound_seqs[i])
      inject_feedback(1, 31, i % 4, (i + 2) % 4, bound_seqs[i], 1, 1, 2048);
    inject_feedback(1, 31, 0, 1, 600, 0, 1, 2048);
    inject_feedback(1, 31, 0, 1, 601, 1, 0, 2048);
    wait_core(100);
    drain(20000);
    read_counters();

    // Acknowledgments that move each slice's window by small and large
    // steps from every base, with repeats of resolved numbers
    for (int k = 0; k < 4; k++) begin
      int seq;
      int recent [$];
      seq = 40 + 7 * k;
      for (int i = 0; i < 90; i++) begin
        int roll;
        roll = random_range(0, 99);
        if (roll < 20 && recent.size() > 0)
          inject_feedback(k, 33, 2, 3, recent[random_range(0, recent.size() - 1)], 1, 1, 2048);
        else begin
          if (roll < 45)
            seq = (seq + random_range(1, 51)) & 4095;
          else if (roll < 85)
            seq = (seq + random_range(52, 120)) & 4095;
          else if (roll < 95)
            seq = (seq - random_range(1, 60)) & 4095;
          else
            seq = (seq + random_range(121, 2047)) & 4095;
          inject_feedback(k, 33, 1, 0, seq, 1, 1, 2048);
          recent.push_back(seq);
          if (recent.size() > 6)
            void'(recent.pop_front());
        end
      end
    end
    wait_core(200);
    drain(20000);

    // A step ahead that borrows in the low six bits keeps the resolved
    // numbers still in the window, so their repeats send nothing
    for (int k = 0; k < 4; k++)
      for (int high = 0; high < 4; high++) begin
        int first;
        first = 64 * high + 100;
        inject_feedback(k, 34 + high, 0, 1, first, 1, 1, 2048);
        inject_feedback(k, 34 + high, 0, 1, first + 21, 1, 1, 2048);
        inject_feedback(k, 34 + high, 0, 1, first, 1, 1, 2048);
      end
    wait_core(200);
    drain(20000);
    read_counters();

    // The flow resumes at 3000 after a core reset
    core_reset(8, 0.5);
    wait_ports_open();
    links_wake();
    set_policy(0, 30, 32'h13);
    next_seq[g] = 3000;
    for (int i = 0; i < 10; i++)
      script[0].push_back(new_descriptor(0, 30, 100));
    wait_core(200);
    drain(20000);
    read_counters();
  endtask

  // Case 3: a cancel never overtakes its copy on a stalled link
  task automatic test_cancel_order();
    links_default();
    flows_clear();
    for (int k = 0; k < 4; k++)
      set_policy(k, 80, 32'h13);
    link_service[0] = 1000;
    ack_rate = 1000;
    link_ready_force_low[1] = 1;
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 6; i++)
        script[k].push_back(new_descriptor(k, 80, 64 + i));
    wait_core(120);
    link_ready_force_low[1] = 0;
    wait_core(100);
    drain(20000);
  endtask

  // Case 5: window hits alone cost no descriptor cycle
  task automatic test_hits_only();
    links_default();
    flows_standard(4, 8, 16);
    mix_drop = 800;
    mix_dup = 60;
    mix_cold = 0;
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 16; i++) begin
        inject_feedback(k, i, 0, 0, 0, 0, 0, 2048);
        if (i < 8)
          inject_feedback(k, 16 + i, 1, 0, 0, 0, 0, 2048);
      end
    traffic_start();
    wait_core(600);
    measure_window(1500, WINDOW_HITS);
    drain(20000);
  endtask

  // Counterexample of the tracker model without out_stop: link 0 holds three
  // copies until their feedback is taken and fails its duplicates, while
  // link 1 acknowledges them and sends cancels to link 0.
  task automatic test_tracker_stop();
    links_default();
    flows_clear();
    link_capacity[0] = 3;
    link_hold[0] = 1;
    link_fail[0] = 1;
    ack_rate = 1000;
    set_policy(0, 130, 32'h13);
    set_policy(0, 131, 32'h1);
    for (int round = 0; round < 24; round++) begin
      script[0].push_back(new_descriptor(0, 130, 300));
      script[0].push_back(new_descriptor(0, 130, 300));
      script[0].push_back(new_descriptor(0, 131, 200));
      script[0].push_back(new_descriptor(0, 131, 200));
      link_service[0] = random_range(100, 1000);
      fb_rate[0] = random_range(200, 1000);
      wait_core(random_range(5, 40));
    end
    drain(20000);
  endtask

  // Counterexample of the window model without a visible victim: flow A's
  // update is evicted by a miss while descriptors of A are in the pipeline.
  task automatic test_window_victim();
    int filler;
    links_default();
    flows_clear();
    for (int l = 0; l < 4; l++) begin
      link_capacity[l] = 64;
      link_service[l] = 1000;
    end
    link_feedback_on = 0;
    set_policy(0, 135, 32'h1);
    hot_flows[0].push_back(135);
    length_low = 1000;
    length_high = 1000;
    gen_on[0] = 1;
    filler = 0;
    for (int round = 0; round < 8; round++) begin
      inject_feedback(0, 135, 0, 0, round, 1, 0, (round % 2) ? 60000 : 300);
      for (int i = 0; i < fwd_depth - 1 + round % 3; i++) begin
        inject_feedback(0, 140 + filler % 110, 1, 0, i, 0, 0, 2048);
        filler++;
      end
      if (round % 2)
        inject_feedback(0, 135, 0, 0, round, 1, 0, 30000);
      inject_feedback(0, 140 + filler % 110, 1, 0, 0, 0, 0, 2048);
      filler++;
      wait_core(2 * fwd_depth + 40 + random_range(0, 20));
    end
    drain(20000);
    link_feedback_on = 1;
  endtask

  // Each slice on a link of its own at one decision per cycle
  task automatic test_lanes();
    links_default();
    flows_clear();
    for (int k = 0; k < 4; k++) begin
      set_policy(k, 120, 32'h1 << k);
      hot_flows[k].push_back(120);
    end
    for (int l = 0; l < 4; l++) begin
      link_capacity[l] = 64;
      link_service[l] = 1000;
    end
    link_feedback_on = 0;
    traffic_start();
    wait_core(200);
    measure_window(600, WINDOW_HITS);
    drain(20000);
    link_feedback_on = 1;
  endtask

  // A link's turn changes only with a load on that link. Two links hold
  // their words with ready low, one of them a cancel, while another slice's
  // head waits for that link and a second cancel queues behind it. When the
  // link frees, its turn is still with copies, so the copy must be loaded at
  // that edge and the cancel after it.
  task automatic test_held_turn();
    int seq;
    links_default();
    flows_clear();
    link_feedback_on = 0;
    for (int k = 0; k < 4; k++)
      for (int l = 0; l < 4; l++)
        set_policy(k, 170 + l, 32'h1 << l);
    for (int l = 0; l < 4; l++)
      link_capacity[l] = 64;
    wait_core(40);
    seq = 1;
    for (int held = 0; held < 4; held++)
      for (int other = 0; other < 4; other++)
        for (int k = 0; k < 4; k++) begin
          int holder;
          int acker;
          int first_load;
          int release_edge;
          int free_edge;
          int copy_load;
          if (other == held)
            continue;
          holder = (k + 1) % 4;
          acker = (k + 2) % 4;

          // Cancel held on one link, a copy on the other
          link_ready_force_low[held] = 1;
          link_ready_force_low[other] = 1;
          inject_feedback(acker, 250, other, held, seq, 1, 1, 2048);
          script[holder].push_back(new_descriptor(holder, 170 + other, 64));
          wait_core(30);

          // A second cancel and a head for the held link
          inject_feedback(acker, 250, other, held, seq + 1, 1, 1, 2048);
          seq += 2;
          script[k].push_back(new_descriptor(k, 170 + held, 64));
          wait_core(30);

          first_load = loads.size();
          release_edge = edge_count;
          link_ready_force_low[held] = 0;
          wait_core(6);
          link_ready_force_low[other] = 0;
          wait_core(30);

          // The first load after the release is the copy, at the freeing edge
          free_edge = -1;
          for (int e = release_edge; e < edge_xfer.size() && free_edge < 0; e++)
            if (edge_xfer[e][held])
              free_edge = e;
          copy_load = -1;
          for (int i = first_load; i < loads.size() && copy_load < 0; i++)
            if (loads[i].link == held)
              copy_load = i;
          if (free_edge < 0 || copy_load < 0)
            fail($sformatf("held link %0d with link %0d: no transfer or no load after the release", held, other));
          else if (loads[copy_load].word[1:0] != 2'd0 || int'(loads[copy_load].word[13:12]) != k
                   || loads[copy_load].edge_n != free_edge)
            fail($sformatf("held link %0d with link %0d, head of slice %0d: first load %h at edge %0d, expected the copy at edge %0d",
                           held, other, k, loads[copy_load].word, loads[copy_load].edge_n, free_edge));
        end
    drain(20000);
    link_feedback_on = 1;
  endtask

  // Returns at a falling fabric edge, so that a bus access started now
  // drives its address at the next one, which lies in the given window of
  // the core period after a core edge.
  task automatic fabric_at_phase(input real phase, input real width);
    real offset;
    int guard;
    guard = 0;
    do begin
      @(negedge clk_fabric);
      offset = $realtime + fabric_period_ns - core_edge_time;
      offset = offset - core_period_ns * $floor(offset / core_period_ns);
      guard++;
    end while ((offset < phase || offset >= phase + width) && guard < 100);
  endtask

  // A policy read right behind a write of the same flow, while saturated
  // drops keep stage W full so that the write stays posted. At the nominal
  // clocks the read reaches the slice at least one cycle after the forced
  // slot has written the posted word, so the core clock is slowed to 1.3 ns
  // for the case and the fabric clock stays at its period.
  task automatic test_posted_read();
    real nominal;
    links_default();
    flows_clear();
    for (int k = 0; k < 4; k++) begin
      set_policy(k, 44, 32'h0);
      drop_flows[k].push_back(44);
    end
    mix_drop = 1000;
    traffic_start();
    wait_core(100);
    nominal = core_period_ns;
    core_period_ns = 1.3;
    wait_core(10);

    // Twelve pairs per slice, each starting at its own twelfth of the
    // core period
    for (int slice = 0; slice < 4; slice++)
      for (int step = 0; step < 12; step++) begin
        access_check_t checks [$];
        int flow;
        int value;
        flow = 100 + step;
        value = 32'h5A00_0013 | (step << 8) | (slice << 16);
        fabric_at_phase(core_period_ns * real'(step) / 12.0, core_period_ns / 12.0);
        checks.push_back(access_check(ahb_request(1, policy_address(slice, flow), 2, value), 0, 0, 0));
        checks.push_back(access_check(ahb_request(0, policy_address(slice, flow), 2, 0), 0, 32'hFFFF_FFFF, value));
        expect_pipeline(checks, "read behind a posted write");
      end
    core_period_ns = nominal;
    wait_core(10);
    drain(20000);
  endtask

  // ============================================================================
  // Sustained duplicate load
  // ============================================================================

  localparam int HEAVY_CYCLES = 10000;

  realtime heavy_from_time = 0;
  realtime heavy_to_time = 0;
  int      sustained_fb_queue [WINDOWS];

  // Every flow may use all four links and about a third of the decisions
  // are duplicates, so the output streams and the credit, not the slices,
  // set the rate. The links take every word at once and report every copy.
  task automatic sustained_flows();
    links_default();
    flows_clear();
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 12; i++) begin
        hot_flows[k].push_back(i);
        set_policy(k, i, 32'h0000_000F | (((i + k) % 8) << 8));
        dup_flows[k].push_back(16 + i);
        set_policy(k, 16 + i, 32'h0000_001F | (((i + 3 * k) % 8) << 8));
      end
    mix_dup = 330;
    for (int l = 0; l < 4; l++)
      link_service[l] = 1000;
  endtask

  task automatic sustained_window(input int kind, output realtime from_time, output realtime to_time);
    int start;
    int queue_peak;
    start = edge_count + 1;
    from_time = $realtime;
    queue_peak = 0;
    for (int i = 0; i < HEAVY_CYCLES; i++) begin
      @(posedge clk_core);
      for (int k = 0; k < 4; k++)
        if (fb_queue[k].size() > queue_peak)
          queue_peak = fb_queue[k].size();
    end
    to_time = $realtime;
    if (window_starts.size() < WINDOWS)
      sustained_fb_queue[window_starts.size()] = queue_peak;
    record_window(start, edge_count + 1, kind);
  endtask

  task automatic test_dup_heavy();
    sustained_flows();
    for (int l = 0; l < 4; l++)
      sample_base[l] = 2048;
    traffic_start();
    wait_core(1500);
    sustained_window(WINDOW_HEAVY, heavy_from_time, heavy_to_time);
    drain(30000);
    read_counters();
    for (int l = 0; l < 4; l++)
      sample_base[l] = 1800 + 300 * l;
  endtask

  // The same traffic with link costs that rise with the link index, so
  // that one link is really better than the others
  task automatic test_dup_skew();
    realtime from_time;
    realtime to_time;
    sustained_flows();
    for (int l = 0; l < 4; l++)
      sample_base[l] = 1600 + 300 * l;
    traffic_start();
    wait_core(1500);
    sustained_window(WINDOW_SKEW, from_time, to_time);
    drain(30000);
    read_counters();
    for (int l = 0; l < 4; l++)
      sample_base[l] = 1800 + 300 * l;
  endtask

  // Rates of the sustained window, checked against the output streams'
  // limit: four words per cycle, a duplicate costing two and a cancel one
  function automatic void sustained_rates(int w);
    int cycles;
    int decisions;
    int duplicates;
    int cancels;
    int feedback;
    int withdrawn;
    int sent_bound;
    int words [4];
    int accept_sum;
    int word_sum;
    int bound;
    cycles = window_ends[w] - window_starts[w];
    decisions = 0;
    duplicates = 0;
    cancels = 0;
    feedback = 0;
    accept_sum = 0;
    word_sum = 0;
    withdrawn = 0;
    foreach (descs[i])
      if (descs[i].edge_n >= window_starts[w] && descs[i].edge_n < window_ends[w] && descs[i].fate == FATE_SENT) begin
        decisions++;
        if (descs[i].kind == OUT_DUP)
          duplicates++;
        if (descs[i].withdrawn >= 0)
          withdrawn++;
      end
    foreach (loads[i])
      if (loads[i].word[1:0] == 2'd2 && loads[i].xfer_edge >= window_starts[w] && loads[i].xfer_edge < window_ends[w])
        cancels++;
    foreach (fbs[i])
      if (fbs[i].edge_n >= window_starts[w] && fbs[i].edge_n < window_ends[w])
        feedback++;
    for (int l = 0; l < 4; l++) begin
      words[l] = 0;
      for (int e = window_starts[w]; e < window_ends[w] && e < edge_xfer.size(); e++)
        words[l] += edge_xfer[e][l];
      word_sum += words[l];
    end
    for (int k = 0; k < 4; k++)
      accept_sum += result_accepted[w][k];
    if (decisions == 0 || cycles <= 0) begin
      fail("sustained window holds no decision");
      return;
    end

    // Per slice: 4 words per cycle over 4 slices, (1 + d + c) words per decision
    bound = int'((longint'(decisions) * 1000) / (decisions + duplicates + cancels));
    if (bound > 1000)
      bound = 1000;
    $display("sustained window of %0d cycles: accepted %0d %0d %0d %0d, words %0d %0d %0d %0d, %0d decisions, %0d duplicates, %0d cancels, %0d withdrawn, %0d feedback words, feedback queue up to %0d",
             cycles, result_accepted[w][0], result_accepted[w][1], result_accepted[w][2], result_accepted[w][3],
             words[0], words[1], words[2], words[3], decisions, duplicates, cancels, withdrawn, feedback,
             sustained_fb_queue[w]);
    if (window_kinds[w] == WINDOW_HEAVY) begin
      $display("FIGURE dup_heavy_accept_permille %0d", (longint'(accept_sum) * 1000) / (4 * cycles));
      $display("FIGURE dup_heavy_bound_permille %0d", bound);
      $display("FIGURE dup_heavy_link_permille %0d", (longint'(word_sum) * 1000) / (4 * cycles));
      $display("FIGURE dup_heavy_dup_permille %0d", (longint'(duplicates) * 1000) / decisions);
      $display("FIGURE dup_heavy_cancel_permille %0d", (longint'(cancels) * 1000) / cycles);
      $display("FIGURE dup_heavy_feedback_permille %0d", (longint'(feedback) * 1000) / (4 * cycles));
      $display("FIGURE heavy_from_ns %0d", int'($ceil(heavy_from_time)));
      $display("FIGURE heavy_to_ns %0d", int'($floor(heavy_to_time)));
    end

    // The skewed run reports the same rates, kept out of the figures
    else begin
      $display("CLASS dup_skew words_permille link0=%0d link1=%0d link2=%0d link3=%0d mean=%0d",
               permille(words[0], cycles), permille(words[1], cycles), permille(words[2], cycles),
               permille(words[3], cycles), permille(word_sum, 4 * cycles));
      $display("CLASS dup_skew accept_permille slice0=%0d slice1=%0d slice2=%0d slice3=%0d mean=%0d",
               permille(result_accepted[w][0], cycles), permille(result_accepted[w][1], cycles),
               permille(result_accepted[w][2], cycles), permille(result_accepted[w][3], cycles),
               permille(accept_sum, 4 * cycles));
      $display("CLASS dup_skew bound_permille bound=%0d dup=%0d cancel=%0d feedback=%0d", bound,
               permille(duplicates, decisions), permille(cancels, cycles), permille(feedback, 4 * cycles));
    end

    if (duplicates * 4 < decisions)
      fail($sformatf("sustained window: %0d duplicates in %0d decisions, below a quarter", duplicates, decisions));
    if (sustained_fb_queue[w] > 32)
      fail($sformatf("sustained window: feedback queue reached %0d words", sustained_fb_queue[w]));
    // A withdrawn copy takes no word, so the bound that the run must keep
    // counts only the copies sent.
    sent_bound = int'((longint'(decisions) * 1000) / (decisions + duplicates + cancels - withdrawn));
    if (sent_bound > 1000)
      sent_bound = 1000;
    if ((longint'(accept_sum) * 1000) / (4 * cycles) > sent_bound + 5)
      fail($sformatf("sustained window: %0d descriptors accepted in %0d cycles, above the output bound of %0d permille per slice with %0d copies withdrawn",
                     accept_sum, cycles, sent_bound, withdrawn));

    // With every register free and no stop, a link loads nothing only when
    // no window asks for it. The scoreboard checks that at every edge, and
    // the window must not hold a closed link-cycle, so that the figures
    // measure the crossbar order and not the link model.
    begin
      int closed;
      closed = 0;
      for (int l = 0; l < 4; l++)
        closed += class_link[w][l][LINK_CLOSED];
      if (closed != 0)
        fail($sformatf("sustained window: %0d link-cycles with the output register held or stopped", closed));
    end
  endfunction

  // ============================================================================
  // Crossbar of release 2.0
  // ============================================================================

  // Every slice sends everything to link 2, a fifth of it as duplicates
  // with link 3, so all four slices ask for link 2 at once.
  task automatic test_link_storm();
    links_default();
    flows_clear();
    for (int k = 0; k < 4; k++) begin
      set_policy(k, 65, 32'h4);
      hot_flows[k].push_back(65);
      set_policy(k, 66, 32'h1C);
      dup_flows[k].push_back(66);
    end
    mix_dup = 200;
    for (int l = 0; l < 4; l++) begin
      link_capacity[l] = 64;
      link_service[l] = 1000;
    end
    ack_rate = 1000;
    traffic_start();
    wait_core(200);
    measure_window(800, WINDOW_STORM);
    drain(20000);
  endtask

  // Slice 0 sends duplicates on links 0 and 1 and singles on link 0 while
  // link 1 is stopped. Each duplicate's copy for link 1 waits until the
  // acknowledgment of its copy on link 0 brings the cancel that withdraws it.
  task automatic test_stopped_partner();
    links_default();
    flows_clear();
    set_policy(0, 60, 32'h13);
    set_policy(0, 61, 32'h1);
    for (int l = 0; l < 4; l++) begin
      link_capacity[l] = 64;
      link_service[l] = 1000;
    end
    ack_rate = 1000;
    wait_core(20);
    link_stop_force[1] = 1;
    wait_core(4);
    for (int round = 0; round < 40; round++) begin
      script[0].push_back(new_descriptor(0, 60, 200));
      script[0].push_back(new_descriptor(0, 61, 100));
      script[0].push_back(new_descriptor(0, 61, 100));
    end
    measure_window(400, WINDOW_PARTNER);
    link_stop_force[1] = 0;
    drain(20000);
    partner_held();
  endtask

  // A duplicate's copy for link 1 sits in out1 with its ready low when the
  // acknowledgment of its copy on link 0 arrives. The copy is past the
  // look-ahead, so out1 must carry it and then the cancel.
  task automatic partner_held();
    for (int round = 0; round < 3; round++) begin
      int first;
      int seq;
      int ack_edge;
      int copy_load;
      first = loads.size();
      seq = next_seq[60];
      link_ready_force_low[1] = 1;
      wait_core(4);
      script[0].push_back(new_descriptor(0, 60, 200));
      wait_feedback(0, 60, seq, 0, 200, ack_edge);
      wait_core(20 + 10 * round);
      copy_load = load_index(first, 1, 60, seq, 1);
      if (copy_load < 0 || loads[copy_load].edge_n >= ack_edge)
        fail($sformatf("stopped partner, held copy %0d: copy for link 1 not in out1 when its partner's acknowledgment came at edge %0d",
                       seq, ack_edge));
      if (words_for(first, 1, 60, seq) != "C")
        fail($sformatf("stopped partner, held copy %0d: out1 carried %s while its ready was low", seq,
                       words_for(first, 1, 60, seq)));
      link_ready_force_low[1] = 0;
      drain(20000);
      $display("stopped partner, held copy %0d: acknowledged at edge %0d, out1 carried %s", seq, ack_edge,
               words_for(first, 1, 60, seq));
      if (words_for(first, 1, 60, seq) != "CX")
        fail($sformatf("stopped partner, held copy %0d: out1 carried %s, expected the copy and then its cancel", seq,
                       words_for(first, 1, 60, seq)));
    end
  endtask

  // Every link holds its word with ready low until every buffer is full,
  // then all are released at once.
  task automatic test_full_stall();
    links_default();
    flows_clear();
    for (int k = 0; k < 4; k++) begin
      set_policy(k, 68, 32'hF);
      hot_flows[k].push_back(68);
      set_policy(k, 69, 32'h1F);
      dup_flows[k].push_back(69);
    end
    mix_dup = 300;
    length_low = 64;
    length_high = 512;
    for (int l = 0; l < 4; l++)
      link_capacity[l] = 64;
    traffic_start();
    wait_core(100);
    for (int l = 0; l < 4; l++)
      link_ready_force_low[l] = 1;
    wait_core(200);
    measure_window(300, WINDOW_STALL);
    for (int l = 0; l < 4; l++)
      link_ready_force_low[l] = 0;
    wait_core(300);
    drain(20000);
  endtask

  // Link 2 of the storm: a word in every cycle, and each slice its share
  function automatic void storm_report(int w);
    int copies [4];
    int words;
    int low;
    int high;
    words = 0;
    for (int k = 0; k < 4; k++)
      copies[k] = 0;
    foreach (loads[i])
      if (loads[i].link == 2 && loads[i].edge_n >= window_starts[w] && loads[i].edge_n < window_ends[w]) begin
        words++;
        if (loads[i].word[1:0] != 2'd2)
          copies[int'(loads[i].word[13:12])]++;
      end
    low = copies[0];
    high = copies[0];
    for (int k = 1; k < 4; k++) begin
      low = (copies[k] < low) ? copies[k] : low;
      high = (copies[k] > high) ? copies[k] : high;
    end
    $display("link storm: %0d words on link 2 in %0d cycles, copies by slice %0d %0d %0d %0d", words,
             window_ends[w] - window_starts[w], copies[0], copies[1], copies[2], copies[3]);
    if (words < window_ends[w] - window_starts[w] - 4 || high - low > 4)
      fail($sformatf("link storm: %0d words on link 2 in %0d cycles, copies by slice %0d %0d %0d %0d",
                     words, window_ends[w] - window_starts[w], copies[0], copies[1], copies[2], copies[3]));
  endfunction

  // Stopped link 1: its copies are withdrawn and later copies for link 0 pass them
  function automatic void partner_report(int w);
    int duplicates;
    int withdrawn;
    int passed;
    duplicates = 0;
    withdrawn = 0;
    passed = 0;
    foreach (descs[i]) begin
      if (descs[i].slice != 0 || descs[i].kind != OUT_DUP || descs[i].edge_n < window_starts[w] || descs[i].edge_n >= window_ends[w])
        continue;
      duplicates++;
      if (descs[i].withdrawn != 1)
        continue;
      withdrawn++;
      for (int j = i + 1; j < descs.size(); j++)
        if (descs[j].slice == 0 && descs[j].kind == OUT_SINGLE && descs[j].load_edge >= 0 && descs[j].load_edge < descs[i].done_edge) begin
          passed++;
          break;
        end
    end
    $display("stopped partner: %0d duplicates, %0d copies withdrawn from link 1, %0d passed by a later copy", duplicates,
             withdrawn, passed);
    if (duplicates < 30 || withdrawn != duplicates || passed < withdrawn / 2)
      fail($sformatf("stopped partner: %0d duplicates, %0d withdrawn, %0d passed", duplicates, withdrawn, passed));
  endfunction

  // Full stall: no slice accepts and each holds 12 decisions
  function automatic void stall_report(int w);
    for (int k = 0; k < 4; k++) begin
      int held;
      held = outstanding_at(k, window_ends[w] - 1);
      $display("full stall: slice %0d accepted %0d in the held window with %0d decisions in its buffer", k,
               result_accepted[w][k], held);
      if (result_accepted[w][k] != 0 || held != BUFFER_DEPTH)
        fail($sformatf("full stall: slice %0d accepted %0d with every link held and %0d decisions in its buffer",
                       k, result_accepted[w][k], held));
    end
  endfunction

  // V1: link 1 stays stopped while slice 0 sends 100 duplicates on links 0
  // and 1, so every copy for link 1 is withdrawn by its cancel. A probe of
  // length 0 on links 1 and 2 then ties, since both backlogs are 0 again,
  // and its tie order starts at link 1.
  task automatic test_withdraw_backlog();
    int first;
    int seq;
    int probe_seq;
    int cancels;
    int waited;
    bit probe_seen;
    ahb_result_t result;
    links_default();
    flows_clear();
    for (int l = 0; l < 4; l++) begin
      link_capacity[l] = 64;
      link_service[l] = 1000;
    end
    ack_rate = 1000;
    set_policy(0, 180, 32'h13);
    set_policy(0, 181, 32'h6);

    // Low samples make link 0 the flow's cheaper link
    for (int i = 0; i < 12; i++)
      inject_feedback(0, 180, 0, 0, 4000 + i, 0, 0, 1200);
    wait_core(100);
    expect_write(ADDR_CANCEL_COUNT, 0);

    // 100 duplicates with link 1 stopped
    link_stop_force[1] = 1;
    wait_core(4);
    first = loads.size();
    seq = next_seq[180];
    for (int i = 0; i < 100; i++)
      script[0].push_back(new_descriptor(0, 180, 200));
    cancels = 0;
    waited = 0;
    while (cancels < 100 && waited < 8000) begin
      wait_core(10);
      waited += 10;
      cancels = 0;
      for (int i = 0; i < 100; i++)
        if (words_for(first, 1, 180, (seq + i) & 4095) == "X")
          cancels++;
    end
    wait_core(100);
    for (int i = 0; i < 100; i++) begin
      string on_link_0;
      string on_link_1;
      on_link_0 = words_for(first, 0, 180, (seq + i) & 4095);
      on_link_1 = words_for(first, 1, 180, (seq + i) & 4095);
      if (on_link_0 != "C" || on_link_1 != "X")
        fail($sformatf("withdraw backlog: duplicate %0d gave %s on out0 and %s on out1, expected the copy and one cancel",
                       (seq + i) & 4095, on_link_0, on_link_1));
    end
    wait_core(64);
    ahb_read(ADDR_CANCEL_COUNT, result);
    $display("withdraw backlog: %0d cancels on out1 in %0d cycles, CANCEL_COUNT %0d", cancels, waited, result.rdata);
    if (result.error || result.rdata != 100)
      fail($sformatf("withdraw backlog: CANCEL_COUNT read %0d, expected 100", result.rdata));

    // The tie probe
    link_stop_force[1] = 0;
    links_wake();
    next_seq[181] = (next_seq[181] + 3) & 12'hFFC;
    probe_seq = next_seq[181];
    first = loads.size();
    script[0].push_back(new_descriptor(0, 181, 0));
    wait_scripts(200);
    drain(20000);
    probe_seen = 0;
    for (int l = 0; l < 4; l++)
      if (words_for(first, l, 181, probe_seq) != "") begin
        probe_seen = 1;
        $display("withdraw backlog: tie probe seq %0d went to link %0d", probe_seq, l);
        if (l != 1)
          fail($sformatf("withdraw backlog: tie probe went to link %0d, expected link 1 with both backlogs at 0", l));
      end
    if (!probe_seen)
      fail("withdraw backlog: tie probe was not sent");
    withdraw_edge_probes();
  endtask

  // While a duplicate of slice 0 waits behind out1_stop for its cancel,
  // slices 1 to 3 stream probes of length 0 that may use link 1 and a link
  // of their own. Each probe's tie order puts link 1 first, so probes take
  // their own link while the copy's airtime is in link 1's backlog, and
  // the probes accepted at the edge of the withdrawal must take link 1.
  // The scoreboard then sees a withdrawal that reaches the backlog late.
  task automatic withdraw_edge_probes();
    int other [4] = '{0, 32'h6, 32'hA, 32'h3};
    for (int k = 1; k < 4; k++)
      set_policy(k, 182, other[k]);
    for (int round = 0; round < 6; round++) begin
      int first;
      int seq;
      int cancel;
      int waited;
      int switched;
      link_stop_force[1] = 1;
      wait_core(4);
      first = loads.size();
      seq = next_seq[180];
      script[0].push_back(new_descriptor(0, 180, 200 + 100 * round));
      wait_core(10);
      for (int k = 1; k < 4; k++)
        for (int i = 0; i < 40; i++) begin
          next_seq[256 * k + 182] = (4 * (i + 40 * round) + 3) & 4095;
          script[k].push_back(new_descriptor(k, 182, 0));
        end
      cancel = -1;
      waited = 0;
      while (cancel < 0 && waited < 400) begin
        wait_core(1);
        waited++;
        cancel = load_index(first, 1, 180, seq, 2);
      end
      link_stop_force[1] = 0;
      drain(20000);
      if (cancel < 0) begin
        fail($sformatf("withdraw backlog: no cancel for duplicate %0d in round %0d", seq, round));
        continue;
      end
      switched = 0;
      foreach (descs[i])
        if (descs[i].slice != 0 && descs[i].edge_n == loads[cancel].edge_n && int'(descs[i].data[7:0]) == 182)
          switched++;
      $display("withdraw backlog: round %0d, copy withdrawn at edge %0d, %0d probes accepted at that edge", round,
               loads[cancel].edge_n, switched);
      if (switched == 0)
        fail($sformatf("withdraw backlog: no probe accepted at the withdrawal edge %0d", loads[cancel].edge_n));
    end
  endtask

  // V3 and V4: four singles of slice 0, one for each link, stand in its
  // look-ahead while every link is stopped, and further descriptors hold its
  // count at 12. All stops fall at one edge, so the four finish at one edge
  // F and stop counting at F to F + 3. A decision that stops counting at
  // edge E makes room for the descriptor accepted at E + 2, as in an
  // uncontended stream, which keeps 11 outstanding. The slice must accept
  // again at F + 2 and then at every edge, and the stream behind, which
  // meets no contention, must never lose an acceptance.
  task automatic test_finish_burst();
    int first;
    int seq [4];
    int held;
    int finish;
    int last_stop;
    int accepted [$];
    links_default();
    flows_clear();
    for (int l = 0; l < 4; l++) begin
      set_policy(0, 184 + l, 32'h1 << l);
      link_capacity[l] = 64;
      link_service[l] = 1000;
    end
    link_feedback_on = 0;
    for (int l = 0; l < 4; l++)
      link_stop_force[l] = 1;
    wait_core(20);

    first = descs.size();
    for (int l = 0; l < 4; l++) begin
      seq[l] = next_seq[184 + l];
      script[0].push_back(new_descriptor(0, 184 + l, 64));
    end
    for (int i = 0; i < 160; i++)
      script[0].push_back(new_descriptor(0, 184, 64));
    wait_core(100);
    held = descs.size() - first;
    if (held != BUFFER_DEPTH)
      fail($sformatf("finish burst: slice 0 took %0d descriptors with every link stopped, expected %0d", held,
                     BUFFER_DEPTH));

    for (int l = 0; l < 4; l++)
      link_stop_force[l] = 0;
    wait_core(260);

    // The four loads and the last edge that sampled a stop
    finish = -1;
    for (int l = 0; l < 4; l++) begin
      int index;
      index = -1;
      for (int i = 0; i < loads.size(); i++)
        if (loads[i].link == l && int'(loads[i].word[13:4]) == 184 + l && int'(loads[i].word[25:14]) == seq[l])
          index = i;
      if (index < 0) begin
        fail($sformatf("finish burst: single for link %0d was not loaded", l));
        continue;
      end
      if (finish < 0)
        finish = loads[index].edge_n;
      else if (loads[index].edge_n != finish)
        fail($sformatf("finish burst: single for link %0d loaded at edge %0d, the others at %0d", l,
                       loads[index].edge_n, finish));
    end
    last_stop = -1;
    for (int e = 0; e < finish && e < edge_stop.size(); e++)
      if (edge_stop[e] != 4'h0)
        last_stop = e;
    if (finish != last_stop + 2)
      fail($sformatf("finish burst: stops last sampled at edge %0d, the four singles loaded at %0d", last_stop, finish));

    // Acceptances after the burst
    for (int i = first + held; i < descs.size(); i++)
      if (descs[i].slice == 0)
        accepted.push_back(descs[i].edge_n);
    $display("finish burst: stops fell after edge %0d, four singles finished at %0d, slice 0 accepted again at %0d (%0d descriptors)",
             last_stop, finish, accepted.size() > 0 ? accepted[0] : -1, accepted.size());
    if (accepted.size() != 160 + 4 - held)
      fail($sformatf("finish burst: slice 0 accepted %0d of the %0d remaining descriptors", accepted.size(),
                     160 + 4 - held));
    else if (accepted[0] != finish + 2)
      fail($sformatf("finish burst: slice 0 accepted again at edge %0d, expected %0d, two edges after the first release",
                     accepted[0], finish + 2));
    for (int i = 1; i < accepted.size(); i++)
      if (accepted[i] != accepted[i - 1] + 1) begin
        fail($sformatf("finish burst: slice 0 accepted at edges %0d and %0d, with none between", accepted[i - 1],
                       accepted[i]));
        break;
      end
    drain(20000);
    link_feedback_on = 1;
  endtask

  // V6: BIST is started while a duplicate's copy for link 1 waits behind
  // out1_stop and the acknowledgment of its copy on link 0 has been taken.
  // out1 holds a single with its ready low, so the cancel is still queued
  // when the ports close. BIST must wait for it, and the cancel withdraws
  // the copy. Singles of every slice on every link then show that each
  // link kept its order.
  task automatic test_bist_withdraw();
    int first;
    int seq;
    int ack_edge;
    int closed_edge;
    int waited;
    logic [28:0] status;
    links_default();
    flows_clear();
    for (int l = 0; l < 4; l++) begin
      link_capacity[l] = 64;
      link_service[l] = 1000;
    end
    ack_rate = 1000;
    set_policy(0, 188, 32'h13);
    for (int k = 0; k < 4; k++)
      for (int l = 0; l < 4; l++)
        set_policy(k, 192 + l, 32'h1 << l);

    // Every link serves slice 2 last
    for (int l = 0; l < 4; l++)
      script[2].push_back(new_descriptor(2, 192 + l, 64));
    wait_core(40);

    // A single held in out1, then the duplicate behind out1_stop
    first = loads.size();
    link_ready_force_low[1] = 1;
    script[0].push_back(new_descriptor(0, 193, 64));
    wait_core(20);
    link_stop_force[1] = 1;
    wait_core(4);
    seq = next_seq[188];
    script[0].push_back(new_descriptor(0, 188, 200));
    wait_feedback(0, 188, seq, 0, 200, ack_edge);
    wait_core(8);

    tap_go_idle();
    tap_bist_run(1);
    waited = 0;
    while (!(desc_ready_port === 4'h0 && fb_ready_port === 4'h0) && waited < 2000) begin
      wait_core(1);
      waited++;
    end
    closed_edge = edge_count;
    if (waited >= 2000)
      fail("bist withdraw: the ports did not close");
    wait_core(100);
    if (words_for(first, 1, 188, seq) != "")
      fail($sformatf("bist withdraw: out1 carried %s for the duplicate while its ready was low",
                     words_for(first, 1, 188, seq)));
    link_ready_force_low[1] = 0;

    bist_wait_done(status);
    if (status[12:1] !== 12'h0 || status[28:13] !== 16'h86BD)
      fail($sformatf("bist withdraw: BIST status fail bits 0x%03h signature 0x%04h", status[12:1], status[28:13]));
    wait_ports_open();
    $display("bist withdraw: acknowledged at edge %0d, ports closed at %0d, out1 carried %s, BIST done %0d",
             ack_edge, closed_edge, words_for(first, 1, 188, seq), status[0]);
    if (words_for(first, 1, 188, seq) != "X")
      fail($sformatf("bist withdraw: out1 carried %s for the duplicate, expected its cancel alone",
                     words_for(first, 1, 188, seq)));
    if (load_index(first, 1, 188, seq, 2) >= 0 && loads[load_index(first, 1, 188, seq, 2)].edge_n <= closed_edge)
      fail("bist withdraw: the cancel was loaded before the ports closed, so BIST did not wait for it");
    link_stop_force[1] = 0;
    tap_bist_run(0);

    // The sweep rewrote the policies
    wait_core(20);
    for (int k = 0; k < 4; k++)
      for (int l = 0; l < 4; l++)
        set_policy(k, 192 + l, 32'h1 << l);
    wait_core(20);
    for (int k = 0; k < 4; k++)
      for (int l = 0; l < 4; l++)
        script[k].push_back(new_descriptor(k, 192 + l, 64));
    wait_scripts(400);
    drain(20000);
  endtask

  // Crossbar model, cancel without withdrawal: link 1 stops once it holds
  // the first duplicate's copy, and the second duplicate's copy for link 1
  // is still buffered when its cancel is loaded into out1.
  task automatic test_xbar_nowithdraw();
    int first;
    int seq;
    int waited;
    links_default();
    flows_clear();
    for (int l = 0; l < 4; l++) begin
      link_capacity[l] = 64;
      link_service[l] = 1000;
    end
    link_service[1] = 0;
    ack_rate = 1000;
    set_policy(0, 189, 32'h13);
    wait_core(20);

    first = loads.size();
    seq = next_seq[189];
    script[0].push_back(new_descriptor(0, 189, 300));
    waited = 0;
    while (link_queue[1].size() == 0 && waited < 200) begin
      wait_core(1);
      waited++;
    end
    link_stop_force[1] = 1;
    script[0].push_back(new_descriptor(0, 189, 300));
    waited = 0;
    while (load_index(first, 1, 189, (seq + 1) & 4095, 2) < 0 && waited < 400) begin
      wait_core(1);
      waited++;
    end
    wait_core(2);
    link_stop_force[1] = 0;
    link_service[1] = 1000;
    drain(20000);
    $display("xbar nowithdraw: out1 carried %s for the first duplicate and %s for the second",
             words_for(first, 1, 189, seq), words_for(first, 1, 189, (seq + 1) & 4095));
    if (words_for(first, 1, 189, seq) != "CX" || words_for(first, 1, 189, (seq + 1) & 4095) != "X")
      fail($sformatf("xbar nowithdraw: out1 carried %s and %s, expected the first copy, its cancel and the second cancel",
                     words_for(first, 1, 189, seq), words_for(first, 1, 189, (seq + 1) & 4095)));
    if (load_index(first, 1, 189, seq, 2) > load_index(first, 1, 189, (seq + 1) & 4095, 2))
      fail("xbar nowithdraw: the second cancel was loaded ahead of the first");
  endtask

  // Crossbar model, cancel waiting for its copy: link 1 holds a copy of
  // slice 0 until its report is taken on fb0, so out1_stop stays high.
  // Slice 1's four cancels fill link 1's cancel queue while their copies
  // wait behind the stop, and slice 0's acknowledgments then fill its own
  // queue ahead of link 1's report. The cancels must pass the stop.
  task automatic test_xbar_cancelwait();
    int first;
    int seq_a;
    int seq_c;
    int waited;
    int passed;
    links_default();
    flows_clear();
    link_capacity[0] = 64;
    link_service[0] = 1000;
    link_capacity[1] = 3;
    link_hold[1] = 1;
    link_service[1] = 0;
    ack_rate = 1000;
    set_policy(0, 190, 32'h13);
    set_policy(1, 190, 32'h13);
    wait_core(20);

    // Link 1 takes A and stops
    first = loads.size();
    fb_rate[0] = 0;
    seq_a = next_seq[190];
    script[0].push_back(new_descriptor(0, 190, 300));
    waited = 0;
    while (link_queue[1].size() == 0 && waited < 200) begin
      wait_core(1);
      waited++;
    end
    wait_core(10);

    // Four duplicates of slice 1, acknowledged on fb1
    seq_c = next_seq[256 + 190];
    for (int i = 0; i < 4; i++)
      script[1].push_back(new_descriptor(1, 190, 300));
    wait_core(150);

    // Four duplicates of slice 0, acknowledged ahead of link 1's report of A
    for (int i = 0; i < 4; i++)
      script[0].push_back(new_descriptor(0, 190, 300));
    waited = 0;
    while (fb_queue[0].size() < 5 && waited < 400) begin
      wait_core(1);
      waited++;
    end
    link_service[1] = 1000;
    wait_core(4);
    fb_rate[0] = 1000;
    drain(5000);

    passed = 0;
    for (int i = 0; i < 4; i++) begin
      int index;
      index = load_index(first, 1, 256 + 190, (seq_c + i) & 4095, 2);
      if (index >= 0 && edge_stop[loads[index].edge_n - 1][1])
        passed++;
      if (words_for(first, 1, 256 + 190, (seq_c + i) & 4095) != "X")
        fail($sformatf("xbar cancelwait: out1 carried %s for slice 1's duplicate %0d, expected its cancel alone",
                       words_for(first, 1, 256 + 190, (seq_c + i) & 4095), (seq_c + i) & 4095));
      if (words_for(first, 1, 190, (seq_a + 1 + i) & 4095) != "X" && words_for(first, 1, 190, (seq_a + 1 + i) & 4095) != "CX")
        fail($sformatf("xbar cancelwait: out1 carried %s for slice 0's duplicate %0d, expected its cancel after any copy",
                       words_for(first, 1, 190, (seq_a + 1 + i) & 4095), (seq_a + 1 + i) & 4095));
    end
    $display("xbar cancelwait: %0d of slice 1's 4 cancels loaded on out1 with out1_stop high, out1 carried %s for A",
             passed, words_for(first, 1, 190, seq_a));
    if (passed != 4)
      fail($sformatf("xbar cancelwait: %0d of slice 1's 4 cancels loaded on out1 with out1_stop high", passed));
    link_hold[1] = 0;
  endtask

  // ============================================================================
  // AHB-Lite around a fabric reset
  // ============================================================================

  // Each task call is inlined by Verilator and each loop of constant length
  // unrolled, which made the bench's build twice as long. The tests below
  // therefore make each access from one place, in loops whose length is a
  // variable.

  // Nearest clk_fabric edge to a time, the first edge being 0
  function automatic int fabric_edge(realtime t);
    return int'($floor((t - fabric_start_ns) / fabric_period_ns + 0.5));
  endfunction

  // The slave owes ERROR to an access whose data phase is still under way
  // at the third edge that samples the reset low, or whose address phase
  // lies between that edge and the second that samples it high again. The
  // ERROR must end by the fourth edge after that second edge. Any other
  // access is performed, unless a core reset may refuse it too.
  function automatic bit reset_refused(realtime fall_time, realtime rise_time, ahb_result_t result, bit write,
                                       int value, bit error_allowed, string what);
    int low_third;
    int high_second;
    int address_edge;
    int done_edge;
    bit refused;
    low_third = fabric_edge(fall_time) + 3;
    high_second = fabric_edge(rise_time) + 2;
    address_edge = fabric_edge(result.data_time);
    done_edge = fabric_edge(result.done_time);
    refused = (address_edge >= low_third && address_edge <= high_second)
              || (address_edge < low_third && done_edge >= low_third);
    if (refused) begin
      if (!result.error)
        fail($sformatf("%s: ended OKAY with 0x%08h, expected ERROR (address phase %0d edges after the third low sample, end %0d edges after the slave left reset)",
                       what, result.rdata, address_edge - low_third, done_edge - high_second));
      else if (done_edge > high_second + 4)
        fail($sformatf("%s: ERROR ended %0d fabric edges after the slave left reset", what, done_edge - high_second));
    end
    else if (result.error && !error_allowed)
      fail($sformatf("%s: got ERROR, but the slave was out of reset for the whole access", what));
    else if (!result.error && !write && result.rdata != value)
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, result.rdata, value));
    return refused;
  endfunction

  // One access across an 8-cycle fabric reset. With at_address set, the
  // reset falls after fabric edge 0, is sampled low at edges 1 to 8 and
  // high from edge 9, and the access has its address phase at edge point
  // while the bus idles on another slave. Otherwise the reset falls point
  // edges into the data phase, and a core reset may fall with it. A
  // refused write must leave the old or the new word, and a performed one
  // the new word.
  task automatic access_across_reset(input bit write, input int addr, input int old_value, input int new_value,
                                     input bit at_address, input int point, input bit core_too);
    ahb_result_t result;
    realtime fall_time;
    realtime rise_time;
    bit refused;
    string what;
    string access;
    string cause;

    // Strings of unequal length in one conditional would be padded
    access = write ? string'("write") : string'("read");
    cause = core_too ? string'("core and fabric") : string'("fabric");
    if (at_address)
      what = $sformatf("ahb reset phase, %s of 0x%04h with its address phase at edge %0d of the reset", access,
                       addr, point);
    else
      what = $sformatf("ahb reset phase, %s of 0x%04h with the %s reset %0d edges into its data phase", access,
                       addr, cause, point);
    if (addr >= ADDR_POLICY)
      expect_write(addr, old_value);
    wait_core(10);
    fork
      begin
        @(posedge clk_fabric);
        repeat (at_address ? 2 : point + 1)
          @(posedge clk_fabric);
        #(0.4);
        fall_time = $realtime;
        rst_fabric_n = 1'b0;
        if (core_too)
          rst_core_n = 1'b0;
        repeat (8)
          @(posedge clk_fabric);
        #(0.4);
        rise_time = $realtime;
        rst_fabric_n = 1'b1;
        if (core_too)
          rst_core_n = 1'b1;
        @(posedge clk_fabric);
      end
      begin
        if (at_address) begin
          @(posedge clk_fabric);
          repeat (point)
            @(posedge clk_fabric);
          #(0.2);
        end
        ahb_transfer(write, addr, 2, new_value, 2, result);
        ahb_note(write, addr, new_value, result);
      end
    join
    if (at_address && fabric_edge(result.data_time) != fabric_edge(fall_time) + point)
      fail($sformatf("%s: address phase at edge %0d of the reset instead", what,
                     fabric_edge(result.data_time) - fabric_edge(fall_time)));
    refused = reset_refused(fall_time, rise_time, result, write, old_value, core_too, what);

    if (core_too) begin
      access_until_open(resets[resets.size() - 1].rise_edge, what);
      wait_ports_open();
    end
    else if (write) begin
      wait_core(40);
      ahb_read(addr, result);
      if (result.error)
        fail($sformatf("%s: read back got ERROR", what));
      else if (refused && result.rdata != old_value && result.rdata != new_value)
        fail($sformatf("%s: refused write left 0x%08h, neither 0x%08h nor 0x%08h", what, result.rdata, old_value,
                       new_value));
      else if (!refused && result.rdata != new_value)
        fail($sformatf("%s: performed write left 0x%08h, expected 0x%08h", what, result.rdata, new_value));
    end
    else
      wait_core(40);
  endtask

  // Case 1 of each trial: an address phase at each edge from the one
  // before the reset to the fourth after its rise, a write to a word that
  // holds 0x0000000F and a read of one that holds 0xBEEF0000. Case 2: an
  // ID read, a read of a word that holds 0x5A5A0000 and a write, with the
  // reset 0 to 5 edges into the data phase under saturated streams, so
  // that each policy access waits for a descriptor cycle. Case 3: ID reads
  // cut by both resets.
  task automatic test_ahb_reset_phase();
    int trials;
    links_default();
    flows_clear();
    wait_core(20);
    trials = 26 + 18 + 6;
    for (int trial = 0; trial < trials; trial++) begin
      bit write;
      int addr;
      int old_value;
      int point;
      if (trial < 26) begin
        write = (trial % 2 == 0);
        addr = policy_address(3, write ? 230 : 231);
        old_value = write ? 32'h0000_000F : 32'hBEEF_0000;
        point = trial / 2;
      end
      else if (trial < 44) begin
        write = ((trial - 26) % 3 == 2);
        addr = ((trial - 26) % 3 == 0) ? ADDR_ID : policy_address(2, write ? 223 : 222);
        old_value = ((trial - 26) % 3 == 0) ? ID_VALUE : write ? 32'h0000_0D0B : 32'h5A5A_0000;
        point = (trial - 26) / 3;
      end
      else begin
        write = 0;
        addr = ADDR_ID;
        old_value = ID_VALUE;
        point = trial - 44;
      end
      if (trial == 26) begin
        flows_standard(4, 4, 16);
        mix_drop = 800;
        mix_dup = 60;
        traffic_start();
        wait_core(200);
      end
      if (trial == 44)
        drain(20000);
      access_across_reset(write, addr, old_value, write ? 32'hC0DE_0000 : 0, trial < 26, point, trial >= 44);
    end
    links_wake();
  endtask

  // ============================================================================
  // Duplicate tracking across a sequence wrap
  // ============================================================================

  // Flow 33 of slices 0 to 2 is critical on a pair of links. Its first 52
  // duplicates are acknowledged by the first link, the partner then goes
  // down for a gap of singles that the tracker never sees, and after it
  // the partner comes back up and holds its copies while 20 more
  // duplicates are acknowledged by the first link. Each of them must cancel
  // its held copy, and none may count as late. Slice 0's gap of 4,044
  // takes the flow once round the sequence space, and slices 1 and 2 take
  // the shortest and longest gaps that leave the flow behind its old base.
  task automatic test_tracker_wrap();
    int gap [3] = '{4044, 2048, 4043};
    int pair [3] = '{32'h3, 32'hC, 32'h3};
    int partner [3] = '{1, 3, 1};
    int resume [3];
    int missing [3];
    int slices;
    int first;
    ahb_result_t result;
    links_default();
    flows_clear();
    ack_rate = 1000;
    for (int l = 0; l < 4; l++) begin
      link_capacity[l] = 64;
      link_service[l] = 1000;
    end
    link_fail[1] = 1;
    link_fail[3] = 1;
    slices = 3;
    for (int k = 0; k < slices; k++) begin
      set_policy(k, 33, 32'h10 | pair[k]);
      next_seq[256 * k + 33] = 0;
      missing[k] = 0;
    end
    wait_core(20);

    // Duplicates 0 to 51
    for (int i = 0; i < 52 * slices; i++)
      script[i % slices].push_back(new_descriptor(i % slices, 33, 100));
    wait_scripts(2000);
    drain(20000);

    // The gap, as singles on the first link
    link_up_setting[1] = 0;
    link_up_setting[3] = 0;
    links_wake();
    for (int k = 0; k < slices; k++)
      for (int i = 0; i < gap[k]; i++)
        script[k].push_back(new_descriptor(k, 33, 64));
    wait_scripts(12000);
    drain(20000);

    // Twenty duplicates with the partner holding its copies
    link_up_setting[1] = 1;
    link_up_setting[3] = 1;
    link_service[1] = 0;
    link_service[3] = 0;
    links_wake();
    for (int i = 0; i < slices - 1; i++)
      expect_write(i ? ADDR_CANCEL_COUNT : ADDR_LATE_COUNT, 0);
    first = loads.size();
    for (int k = 0; k < slices; k++)
      resume[k] = next_seq[256 * k + 33];
    for (int i = 0; i < 20 * slices; i++)
      script[i % slices].push_back(new_descriptor(i % slices, 33, 100));
    wait_scripts(2000);
    wait_core(300);

    for (int i = 0; i < 20 * slices; i++) begin
      int k;
      int seq;
      string words;
      k = i / 20;
      seq = (resume[k] + i % 20) & 4095;
      words = words_for(first, partner[k], 256 * k + 33, seq);
      if (words != "CX" && words != "X") begin
        missing[k]++;
        if (missing[k] <= 3)
          fail($sformatf("tracker wrap: slice %0d flow 33 seq %0d after a gap of %0d gave %s on out%0d, expected its copy and one cancel",
                         k, seq, gap[k], (words == "") ? "nothing" : words, partner[k]));
      end
    end
    for (int k = 0; k < slices; k++) begin
      int held;
      held = 0;
      foreach (link_queue[partner[k]][i])
        if (int'(link_queue[partner[k]][i].word[13:4]) == 256 * k + 33)
          held++;
      $display("tracker wrap: slice %0d, gap %0d, duplicates from seq %0d: %0d of 20 without their cancel, link %0d still holds %0d of the copies",
               k, gap[k], resume[k], missing[k], partner[k], held);
      if (held != 0)
        fail($sformatf("tracker wrap: slice %0d after a gap of %0d, link %0d still holds %0d copies whose first copies were acknowledged",
                       k, gap[k], partner[k], held));
    end
    wait_core(64);
    for (int i = 0; i < slices - 1; i++) begin
      ahb_read(i ? ADDR_CANCEL_COUNT : ADDR_LATE_COUNT, result);
      if (result.error || result.rdata != (i ? 20 * slices : 0))
        fail($sformatf("tracker wrap: %s read %0d after the gaps, expected %0d", i ? string'("CANCEL_COUNT") : string'("LATE_COUNT"),
                       result.rdata, i ? 20 * slices : 0));
    end

    link_service[1] = 1000;
    link_service[3] = 1000;
    drain(20000);
  endtask

  // ============================================================================
  // Failed duplicate copies across a sequence wrap
  // ============================================================================

  // Flow 34 of every slice is critical on a pair of links, links 0 and 1 for
  // slices 0 and 2 and links 2 and 3 for slices 1 and 3. After a core reset
  // both links acknowledge duplicates 0 to 51, which leaves the word at base
  // 0 with every bit set. Both links then fail every copy of 52 to 2151, the
  // first link acknowledges 2152 to 2161 while its partner holds its copies,
  // both fail 2162 to 4095, and the first link acknowledges 0 to 19 while the
  // partner holds again. Only the failed copies can carry the window past
  // the numbers that were resolved before the wrap.
  localparam int FAIL_WRAP_FLOW = 34;

  int fail_wrap_first [4] = '{0, 2, 0, 2};
  int fail_wrap_held [4]  = '{1, 3, 1, 3};

  task automatic fail_wrap_send(input int count);
    for (int i = 0; i < count; i++)
      for (int k = 0; k < 4; k++)
        script[k].push_back(new_descriptor(k, FAIL_WRAP_FLOW, 100));
  endtask

  // Every report taken and every transmitting link empty for 64 cycles. A
  // held link may keep copies whose cancel never came.
  task automatic fail_wrap_settle(input string what);
    int quiet;
    int spent;
    quiet = 0;
    spent = 0;
    while (quiet < 64 && spent < 40000) begin
      bit busy;
      wait_core(1);
      spent++;
      busy = 0;
      for (int k = 0; k < 4; k++)
        if (script[k].size() != 0 || desc_valid[k] || fb_valid[k] || fb_queue[k].size() != 0)
          busy = 1;
      for (int l = 0; l < 4; l++)
        if (out_valid_seen[l] || (link_service[l] != 0 && link_queue[l].size() != 0))
          busy = 1;
      quiet = busy ? 0 : quiet + 1;
    end
    if (quiet < 64)
      fail($sformatf("tracker fail wrap: %s did not settle in 40000 cycles", what));
  endtask

  // Each acknowledged number of the step must bring one cancel to the held
  // link, and the flow may have no other cancel since load record first.
  function automatic void fail_wrap_cancels(int first, int k, int from, int count, string what);
    int g;
    int missing;
    int cancels;
    g = 256 * k + FAIL_WRAP_FLOW;
    missing = 0;
    for (int i = 0; i < count; i++) begin
      int seq;
      string words;
      seq = (from + i) & 4095;
      words = words_for(first, fail_wrap_held[k], g, seq);
      if (words != "CX" && words != "X") begin
        missing++;
        if (missing <= 3)
          fail($sformatf("tracker fail wrap: %s, slice %0d flow %0d seq %0d acknowledged on out%0d gave %s on out%0d, expected its copy and one cancel",
                         what, k, FAIL_WRAP_FLOW, seq, fail_wrap_first[k], (words == "") ? "nothing" : words,
                         fail_wrap_held[k]));
      end
    end
    cancels = 0;
    for (int i = first; i < loads.size(); i++)
      if (loads[i].word[1:0] == 2'd2 && int'(loads[i].word[13:4]) == g)
        cancels++;
    if (count > 0)
      $display("tracker fail wrap: %s, slice %0d: %0d of %0d cancels on out%0d, %0d cancels of the flow in all",
               what, k, count - missing, count, fail_wrap_held[k], cancels);
    if (cancels != count - missing)
      fail($sformatf("tracker fail wrap: %s, slice %0d flow %0d sent %0d cancels, expected %0d",
                     what, k, FAIL_WRAP_FLOW, cancels, count - missing));
  endfunction

  task automatic fail_wrap_counters(input int cancels, input string what);
    ahb_result_t result;
    ahb_read(ADDR_LATE_COUNT, result);
    if (result.error || result.rdata != 0)
      fail($sformatf("tracker fail wrap: LATE_COUNT read %0d after %s, expected 0", result.rdata, what));
    ahb_read(ADDR_CANCEL_COUNT, result);
    if (result.error || result.rdata != cancels)
      fail($sformatf("tracker fail wrap: CANCEL_COUNT read %0d after %s, expected %0d", result.rdata, what, cancels));
  endtask

  task automatic fail_wrap_links(input bit fail_all, input bit hold);
    for (int k = 0; k < 4; k++) begin
      link_fail[fail_wrap_first[k]] = fail_all;
      link_fail[fail_wrap_held[k]] = fail_all;
      link_service[fail_wrap_held[k]] = hold ? 0 : 1000;
    end
  endtask

  task automatic test_tracker_fail_wrap();
    int first;

    core_reset(8, 0.5);
    wait_ports_open();
    links_default();
    flows_clear();
    ack_rate = 1000;
    for (int l = 0; l < 4; l++) begin
      link_capacity[l] = 64;
      link_service[l] = 1000;
    end
    links_wake();
    for (int k = 0; k < 4; k++) begin
      set_policy(k, FAIL_WRAP_FLOW, 32'h10 | (3 << fail_wrap_first[k]));
      next_seq[256 * k + FAIL_WRAP_FLOW] = 0;
    end

    // Duplicates 0 to 51, every copy acknowledged
    fail_wrap_send(52);
    fail_wrap_settle("duplicates 0 to 51");
    expect_write(ADDR_CANCEL_COUNT, 0);

    // Duplicates 52 to 2151, every copy failed
    fail_wrap_links(1, 0);
    first = loads.size();
    fail_wrap_send(2100);
    fail_wrap_settle("duplicates 52 to 2151");
    for (int k = 0; k < 4; k++)
      fail_wrap_cancels(first, k, 52, 0, "failed 52 to 2151");

    // Duplicates 2152 to 2161 with the partner holding its copies
    fail_wrap_links(0, 1);
    first = loads.size();
    fail_wrap_send(10);
    fail_wrap_settle("duplicates 2152 to 2161");
    for (int k = 0; k < 4; k++)
      fail_wrap_cancels(first, k, 2152, 10, "acknowledged 2152 to 2161");
    wait_core(64);
    fail_wrap_counters(40, "2152 to 2161");

    // Duplicates 2162 to 4095, every copy failed
    fail_wrap_links(1, 0);
    first = loads.size();
    fail_wrap_send(1934);
    fail_wrap_settle("duplicates 2162 to 4095");
    for (int k = 0; k < 4; k++)
      fail_wrap_cancels(first, k, 2162, 0, "failed 2162 to 4095");

    // Duplicates 0 to 19 after the wrap with the partner holding again
    fail_wrap_links(0, 1);
    first = loads.size();
    fail_wrap_send(20);
    fail_wrap_settle("duplicates 0 to 19 after the wrap");
    for (int k = 0; k < 4; k++)
      fail_wrap_cancels(first, k, 0, 20, "acknowledged 0 to 19 after the wrap");
    for (int l = 1; l < 4; l += 2)
      if (link_queue[l].size() != 0)
        fail($sformatf("tracker fail wrap: link %0d still holds %0d copies whose first copies were acknowledged",
                       l, link_queue[l].size()));
    wait_core(64);
    fail_wrap_counters(120, "0 to 19 after the wrap");

    fail_wrap_links(0, 0);
    drain(20000);
    links_default();
  endtask

  // ============================================================================
  // Duplicate flags of every flow
  // ============================================================================

  // Half of a flow, the parity of its index. A flag select with one flow
  // bit wrong therefore lands on a flow of the other half, whose decisions
  // are placed to write the opposite value.
  function automatic bit flags_half(int flow);
    return ^flow[7:0];
  endfunction

  // A pass may leave out one flow of each group of eight. Every step of a
  // full pass touches four flows of each group, so a flag that changes at
  // every write of its group would end each step as it began; a pass
  // without one flow touches three in one of the halves.
  int flags_skip = -1;

  function automatic bit flags_taken(int flow, bit half);
    return flags_half(flow) == half && flow % 8 != flags_skip;
  endfunction

  task automatic flags_send(input int slices, input bit half);
    for (int k = 0; k < slices; k++)
      for (int flow = 0; flow < 256; flow++)
        if (flags_taken(flow, half))
          script[k].push_back(new_descriptor(k, flow, 100));
  endtask

  task automatic flags_late(input int slices, input bit half, input int seq);
    for (int k = 0; k < slices; k++)
      for (int flow = 0; flow < 256; flow++)
        if (flags_taken(flow, half))
          inject_feedback(k, flow, 1, 0, seq, 1, 1, 2048);
  endtask

  task automatic flags_settle(input string what);
    int quiet;
    int spent;
    wait_scripts(4000);
    quiet = 0;
    spent = 0;
    while (quiet < 32 && spent < 6000) begin
      wait_core(1);
      spent++;
      quiet = links_idle() ? quiet + 1 : 0;
    end
    if (quiet < 32)
      fail($sformatf("tracker flags: %s did not settle in 6000 cycles, link 1 holds %0d copies", what,
                     link_queue[1].size()));
  endtask

  task automatic flags_link1(input bit up);
    link_up_setting[1] = up;
    links_wake();
  endtask

  // Every flow of every slice is critical on links 0 and 1. Link 1 never
  // transmits, so each copy it gets is withdrawn by the cancel that link
  // 0's acknowledgment sends, and its late acknowledgments are injected.
  // Sequence numbers per half, from 3000:
  //
  //   half  3000  3001    3002    3003
  //   A     dup   dup     single  dup
  //   B     dup   single  dup     dup
  //
  // Each late acknowledgment is injected once the duplicate that follows
  // it has passed the top, so it shows that duplicate's restart alone.
  task automatic flags_pass(input int skip);
    int start;
    int slices;
    int first;
    int late_seq [2][2];
    bit late_cancel [2][2] = '{'{0, 1}, '{1, 0}};
    int wrong [4];
    int shown;
    int flows;
    ahb_result_t result;
    slices = 4;
    flags_skip = skip;
    flows = (skip < 0) ? 256 : 224;
    start = 3000;
    late_seq = '{'{start, start + 1}, '{start, start + 2}};

    core_reset(8, 0.5);
    wait_ports_open();
    links_default();
    flows_clear();
    ack_rate = 1000;
    for (int l = 0; l < 2; l++)
      link_capacity[l] = 64;
    link_service[0] = 1000;
    link_service[1] = 0;
    links_wake();
    for (int k = 0; k < slices; k++)
      for (int flow = 0; flow < 256; flow++) begin
        set_policy(k, flow, 32'h13);
        next_seq[256 * k + flow] = start;
      end
    first = loads.size();

    // First duplicates after the reset
    flags_send(slices, 0);
    flags_send(slices, 1);
    flags_settle("first duplicates");

    // Singles of half B
    flags_link1(0);
    flags_send(slices, 1);
    flags_settle("singles of half B");
    flags_link1(1);

    // Second duplicates
    flags_send(slices, 0);
    flags_send(slices, 1);
    flags_settle("second duplicates");
    flags_late(slices, 0, late_seq[0][0]);
    flags_late(slices, 1, late_seq[1][0]);
    flags_settle("first late acknowledgments");

    // Singles of half A
    flags_link1(0);
    flags_send(slices, 0);
    flags_settle("singles of half A");
    flags_link1(1);

    // Last duplicates, half B ahead of half A
    flags_send(slices, 1);
    flags_send(slices, 0);
    flags_settle("last duplicates");
    flags_late(slices, 0, late_seq[0][1]);
    flags_late(slices, 1, late_seq[1][1]);
    flags_settle("second late acknowledgments");
    wait_core(64);

    // Cancels of the late acknowledgments on out0
    shown = 0;
    for (int k = 0; k < slices; k++) begin
      wrong[k] = 0;
      for (int flow = 0; flow < 256; flow++)
        for (int step = 0; step < 2; step++) begin
          bit half;
          bit seen;
          if (flow % 8 == flags_skip)
            continue;
          half = flags_half(flow);
          seen = load_index(first, 0, 256 * k + flow, late_seq[half][step], 2) >= 0;
          if (seen != late_cancel[half][step]) begin
            wrong[k]++;
            shown++;
            if (shown <= 6)
              fail($sformatf("tracker flags: slice %0d flow %0d (group %0d) seq %0d acknowledged late on out1 gave %s on out0, expected %s after a duplicate that followed %s",
                             k, flow, flow / 8, late_seq[half][step], seen ? string'("a cancel") : string'("no cancel"),
                             seen ? string'("none") : string'("one"),
                             late_cancel[half][step] ? string'("a single copy") : string'("a duplicate")));
          end
        end
      $display("tracker flags: slice %0d, %0d of %0d late acknowledgments with the wrong cancel on out0", k, wrong[k], 2 * flows);
    end
    if (shown > 6)
      fail($sformatf("tracker flags: %0d late acknowledgments in all with the wrong cancel on out0", shown));

    // Every duplicate cancelled once, plus one late acknowledgment per flow
    ahb_read(ADDR_LATE_COUNT, result);
    if (result.error || result.rdata != 0)
      fail($sformatf("tracker flags: LATE_COUNT read %0d, expected 0 with every first duplicate after the reset at %0d",
                     result.rdata, start));
    ahb_read(ADDR_CANCEL_COUNT, result);
    if (result.error || result.rdata != 4 * flows * slices)
      fail($sformatf("tracker flags: CANCEL_COUNT read %0d, expected %0d", result.rdata, 4 * flows * slices));

    links_default();
    drain(20000);
  endtask

  // A full pass, then passes without the last and without the first flow
  // of each group
  task automatic test_tracker_flags();
    flags_pass(-1);
    flags_pass(7);
    flags_pass(0);
    flags_skip = -1;
  endtask

  // ============================================================================
  // BIST aborts
  // ============================================================================

  // Ports closed by BIST, with a limit in core cycles
  task automatic wait_ports_closed(input int limit, output int edge_n);
    int waited;
    waited = 0;
    while (!(desc_ready_port === 4'h0 && fb_ready_port === 4'h0) && waited < limit) begin
      wait_core(1);
      waited++;
    end
    edge_n = edge_count;
    if (waited >= limit)
      fail($sformatf("the ports did not close within %0d cycles of the BIST start", limit));
  endtask

  // Duplicates of six flows of every slice are held in links 0 and 1,
  // whose reports wait until the ports reopen. Round 0 lets BIST finish,
  // and rounds 1 to 3 clear the run bit early, midway and late in the
  // March run. Link 0 then reports its copies acknowledged and link 1
  // forty edges later, so each duplicate must give exactly one cancel, on
  // link 1, and none may count as late.
  task automatic test_bist_abort_march();
    int flows [$] = '{0, 1, 2, 128, 254, 255};
    int delay [4] = '{0, 0, 700, 1400};
    int rounds;
    int held;
    rounds = 4;
    held = 4 * flows.size();
    tap_go_idle();
    for (int round = 0; round < rounds; round++) begin
      int seqs [24];
      int first;
      int close_edge;
      int open_edge;
      int wrong;
      logic [28:0] status;
      ahb_result_t result;
      string what;
      what = "bist abort march, completed BIST";
      links_default();
      flows_clear();
      for (int l = 0; l < 4; l++) begin
        link_capacity[l] = 64;
        link_service[l] = 1000;
      end
      link_feedback_on = 0;
      first = loads.size();
      for (int i = 0; i < held; i++) begin
        set_policy(i % 4, flows[i / 4], 32'h13);
        seqs[i] = next_seq[256 * (i % 4) + flows[i / 4]];
        script[i % 4].push_back(new_descriptor(i % 4, flows[i / 4], 100));
      end
      wait_scripts(400);
      wait_core(100);
      for (int i = 0; i < 2; i++)
        expect_write(i ? ADDR_CANCEL_COUNT : ADDR_LATE_COUNT, 0);

      // Round 0 clears the run bit once BIST is done, the others abort
      tap_bist_run(1);
      wait_ports_closed(2000, close_edge);
      if (round == 0) begin
        bist_wait_done(status);
        if (status[12:1] !== 12'h0 || status[28:13] !== BIST_CLEAN_SIGNATURE)
          fail($sformatf("%s: fail bits 0x%03h signature 0x%04h", what, status[12:1], status[28:13]));
      end
      else
        wait_core(delay[round]);
      tap_bist_run(0);
      if (round > 0)
        what = $sformatf("bist abort march, run bit cleared %0d cycles after the ports closed", edge_count - close_edge);
      wait_ports_open();
      open_edge = edge_count;
      tap_bist_status(status);
      if (round > 0 && status[0] !== 1'b0)
        fail($sformatf("%s: BIST finished before its abort", what));
      $display("%s: ports closed at edge %0d, open at %0d", what, close_edge, open_edge);

      for (int i = 0; i < 2 * held; i++) begin
        if (i == held)
          wait_core(40);
        inject_feedback(i % 4, flows[(i % held) / 4], i / held, 1 - i / held, seqs[i % held], 1, 1, 2048);
      end
      wait_core(200);

      wrong = 0;
      for (int i = 0; i < held; i++) begin
        string on_link_0;
        string on_link_1;
        on_link_0 = words_for(first, 0, 256 * (i % 4) + flows[i / 4], seqs[i]);
        on_link_1 = words_for(first, 1, 256 * (i % 4) + flows[i / 4], seqs[i]);
        if (on_link_0 != "C" || on_link_1 != "CX") begin
          wrong++;
          if (wrong <= 4)
            fail($sformatf("%s: slice %0d flow %0d seq %0d gave %s on out0 and %s on out1, expected the copies and one cancel on out1",
                           what, i % 4, flows[i / 4], seqs[i], on_link_0, on_link_1));
        end
      end
      for (int i = 0; i < 6; i++) begin
        int addr;
        int want;
        addr = (i == 0) ? ADDR_LATE_COUNT : (i == 1) ? ADDR_CANCEL_COUNT : policy_address(i - 2, 0);
        want = (i == 0) ? 0 : (i == 1) ? held : POLICY_RESET;
        ahb_read(addr, result);
        if (result.error || result.rdata != want)
          fail($sformatf("%s: read of 0x%04h gave 0x%08h, expected 0x%08h (LATE_COUNT, CANCEL_COUNT, then flow 0 of each slice)",
                         what, addr, result.rdata, want));
      end
      link_feedback_on = 1;
      drain(20000);
    end
  endtask

  // Traffic runs on old policies and costs while out1_ready is held low, so
  // the drain of a BIST started then waits for link 1. The abort comes
  // during that wait, by clearing the run bit, by Test-Logic-Reset through
  // TMS or by trst_n, and the ports must stay closed until the drain has
  // completed and the whole sweep has run after it.
  task automatic test_bist_abort_drain();
    int kinds;
    kinds = 3;
    tap_go_idle();
    for (int kind = 0; kind < kinds; kind++) begin
      int close_edge;
      int abort_edge;
      int release_edge;
      int open_edge;
      int words;
      bit out;
      logic [28:0] status;
      string what;
      what = $sformatf("bist abort drain, abort by %s",
                       (kind == 0) ? string'("clearing the run bit") : (kind == 1) ? string'("a TMS reset") : string'("trst_n"));
      // Hot flows 0 to 3 on old policies and costs, duplicates on flows 16
      // to 19 and flow 125 on link 1 alone
      links_default();
      flows_clear();
      words = 16;
      for (int i = 0; i < 3 * words; i++) begin
        int flow;
        flow = (i < words) ? i / 4 : (i < 2 * words) ? 16 + (i - words) / 4 : 125;
        set_policy(i % 4, flow, (i < words) ? 32'h0000_0D0B : (i < 2 * words) ? 32'h0000_001F : 32'h0000_0002);
        if (i < words) begin
          hot_flows[i % 4].push_back(flow);
          inject_feedback(i % 4, flow, 0, 0, 0, 0, 0, 600);
          inject_feedback(i % 4, flow, 1, 0, 0, 0, 0, 1300);
          inject_feedback(i % 4, flow, 2, 0, 0, 0, 0, 2000);
        end
        else if (i < 2 * words)
          dup_flows[i % 4].push_back(flow);
      end
      mix_dup = 200;
      traffic_start();
      wait_core(300);

      link_ready_force_low[1] = 1;
      for (int k = 0; k < 4; k++)
        script[k].push_back(new_descriptor(k, 125, 64));
      wait_core(40);
      tap_bist_run(1);
      wait_ports_closed(2000, close_edge);
      wait_core(100);
      if (kind == 0)
        tap_bist_run(0);
      else if (kind == 1)
        tap_go_idle();
      else begin
        tap_reset_pulse(1);
        tap_cycle(0, 0, out);
      end
      abort_edge = edge_count;
      wait_core(400);
      if (desc_ready_port !== 4'h0 || fb_ready_port !== 4'h0)
        fail($sformatf("%s: ports reopened within 400 cycles of the abort while out1_ready still held the drain", what));
      link_ready_force_low[1] = 0;
      release_edge = edge_count;
      wait_ports_open();
      open_edge = edge_count;
      $display("%s: ports closed at edge %0d, abort at %0d, link 1 released at %0d, ports open at %0d", what,
               close_edge, abort_edge, release_edge, open_edge);
      if (open_edge - release_edge < 256)
        fail($sformatf("%s: ports reopened %0d cycles after out1_ready rose, too soon for the sweep after the drain",
                       what, open_edge - release_edge));
      tap_bist_status(status);
      if (status[0] !== 1'b0)
        fail($sformatf("%s: BIST_STATUS shows done after the abort", what));

      // Every old policy word swept
      for (int i = 0; i < words; i++) begin
        ahb_result_t result;
        ahb_read(policy_address(i % 4, i / 4), result);
        if (result.error || result.rdata != POLICY_RESET)
          fail($sformatf("%s: policy word of slice %0d flow %0d read 0x%08h after the abort, expected 0x%08h", what,
                         i % 4, i / 4, result.rdata, POLICY_RESET));
      end
      wait_core(200);
      drain(20000);
    end
  endtask

  // ============================================================================
  // Dispatch and figures
  // ============================================================================

  task automatic run_one(input string name);
    $display("test %s at edge %0d", name, edge_count);
    case (name)
      "workload":        test_workload();
      "resets":          test_resets();
      "ready_edges":     test_ready_edges();
      "pressure":        test_pressure();
      "tap_bist":        test_tap_bist();
      "bist_faults":     test_bist_faults();
      "r1_misses":       test_r1_misses();
      "r2_ack_burst":    test_r2_ack_burst();
      "r3_out_of_order": test_r3_out_of_order();
      "r4_policy":       test_r4_policy();
      "r5_drain":        test_r5_drain();
      "r10_conflict":    test_r10_conflict();
      "full_link":       test_full_link();
      "late_ack":        test_late_ack();
      "cancel_order":    test_cancel_order();
      "hits_only":       test_hits_only();
      "lanes":           test_lanes();
      "tracker_stop":    test_tracker_stop();
      "window_victim":   test_window_victim();
      "held_turn":       test_held_turn();
      "posted_read":     test_posted_read();
      "dup_heavy":       test_dup_heavy();
      "dup_skew":        test_dup_skew();
      "link_storm":      test_link_storm();
      "stopped_partner": test_stopped_partner();
      "full_stall":      test_full_stall();
      "withdraw_backlog": test_withdraw_backlog();
      "finish_burst":    test_finish_burst();
      "bist_withdraw":   test_bist_withdraw();
      "xbar_nowithdraw": test_xbar_nowithdraw();
      "xbar_cancelwait": test_xbar_cancelwait();
      "ahb_reset_phase": test_ahb_reset_phase();
      "tracker_wrap":    test_tracker_wrap();
      "tracker_flags":   test_tracker_flags();
      "tracker_fail_wrap": test_tracker_fail_wrap();
      "bist_abort_drain": test_bist_abort_drain();
      "bist_abort_march": test_bist_abort_march();
      default:           fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic run_tests(input string list);
    string name;
    name = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (name.len() > 0)
          run_one(name);
        name = "";
      end
      else
        name = {name, string'(list[i])};
    end
  endtask

  // Edges of a window at which a slice took no descriptor, with its count
  function automatic void list_idle_edges(int w, int k);
    string gaps;
    int last;
    gaps = "";
    last = window_starts[w] - 1;
    foreach (descs[i])
      if (descs[i].slice == k && descs[i].edge_n >= window_starts[w] && descs[i].edge_n < window_ends[w]) begin
        if (descs[i].edge_n != last + 1 && gaps.len() < 200)
          gaps = {gaps, $sformatf(" %0d-%0d (%0d held)", last + 1, descs[i].edge_n - 1, outstanding_at(k, last + 1))};
        last = descs[i].edge_n;
      end
    if (gaps.len() > 0)
      $display("slice %0d idle edges in window %0d:%s", k, w, gaps);
  endfunction

  // Edges of a window at which the output credit held a slice back: 12
  // decisions outstanding, counting the decisions that stopped counting up
  // to e - 2 and drops whose stage S was at e - 2 or earlier, as the ready
  // register sees them
  function automatic int credit_holds(int w, int k);
    int holds;
    int last;
    holds = 0;
    last = window_starts[w] - 1;
    foreach (descs[i])
      if (descs[i].slice == k && descs[i].edge_n >= window_starts[w] && descs[i].edge_n < window_ends[w]) begin
        for (int e = last + 1; e < descs[i].edge_n; e++) begin
          int seen;
          seen = 0;
          foreach (descs[j])
            if (descs[j].slice == k && descs[j].edge_n < e) begin
              if (descs[j].fate == FATE_SENT && (descs[j].release_edge > e - 2 || descs[j].release_edge < 0))
                seen++;
              if (descs[j].fate == FATE_DROP && descs[j].edge_n + 8 > e)
                seen++;
            end
          if (seen >= 12)
            holds++;
        end
        last = descs[i].edge_n;
      end
    return holds;
  endfunction

  task automatic report_figures();
    for (int w = 0; w < window_starts.size(); w++) begin
      int cycles;
      cycles = window_ends[w] - window_starts[w];
      $display("window %0d of %0d cycles: accepted %0d %0d %0d %0d, misses %0d %0d %0d %0d, policy slots %0d %0d %0d %0d, %0d permille",
               w, cycles, result_accepted[w][0], result_accepted[w][1], result_accepted[w][2], result_accepted[w][3],
               result_misses[w][0], result_misses[w][1], result_misses[w][2], result_misses[w][3],
               result_slots[w][0], result_slots[w][1], result_slots[w][2], result_slots[w][3], result_throughput[w]);
      case (window_kinds[w])

        // Hits cost nothing: no deduction, and the goal still holds
        WINDOW_HITS: begin
          for (int k = 0; k < 4; k++) begin
            list_idle_edges(w, k);
            if (result_misses[w][k] != 0 || result_slots[w][k] != 0)
              fail($sformatf("slice %0d window has %0d misses and %0d policy accesses, expected hits alone",
                             k, result_misses[w][k], result_slots[w][k]));
          end
          if (result_throughput[w] < 995)
            fail($sformatf("window throughput %0d permille with hits alone, goal 995", result_throughput[w]));
        end

        // A policy access takes one descriptor cycle
        WINDOW_POLICY: begin
          for (int k = 0; k < 4; k++) begin
            int holds;
            list_idle_edges(w, k);
            holds = credit_holds(w, k);
            if (result_accepted[w][k] < cycles - 2 * result_misses[w][k] - result_slots[w][k] - holds - 2)
              fail($sformatf("slice %0d accepted %0d descriptors in %0d cycles with %0d misses, %0d policy accesses and %0d credit holds",
                             k, result_accepted[w][k], cycles, result_misses[w][k], result_slots[w][k], holds));
          end
        end

        // Every decision loaded at +10 and sent at +11
        WINDOW_LATENCY: begin
          int checked;
          checked = 0;
          foreach (descs[i])
            if (descs[i].edge_n >= window_starts[w] && descs[i].edge_n < window_ends[w] && descs[i].words > 0) begin
              checked++;
              if (descs[i].load_edge != descs[i].edge_n + 10 || descs[i].xfer_a != descs[i].edge_n + 11)
                fail($sformatf("decision accepted at %0d loaded at %0d and sent at %0d, not at +10 and +11",
                               descs[i].edge_n, descs[i].load_edge, descs[i].xfer_a));
            end
          $display("fixed latency checked on %0d decisions, misses %0d", checked, result_misses[w][0]);
          if (checked < 300 || result_misses[w][0] < 100)
            fail($sformatf("fixed-latency window saw only %0d decisions and %0d misses", checked, result_misses[w][0]));
        end

        WINDOW_HEAVY: begin
          sustained_rates(w);
          class_report(w, "dup_heavy");
        end

        WINDOW_SKEW: begin
          sustained_rates(w);
          class_report(w, "dup_skew");
        end

        WINDOW_STORM:   storm_report(w);
        WINDOW_PARTNER: partner_report(w);
        WINDOW_STALL:   stall_report(w);

        default: begin
          if (workload_figures)
            $display("FIGURE throughput_permille %0d", result_throughput[w]);
          if (window_kinds[w] == WINDOW_FIGURE)
            class_report(w, "workload");
        end
      endcase
    end

    for (int l = 0; l < 4; l++)
      if (result_backlog[l] != 0)
        fail($sformatf("backlog of link %0d is %0d ns at the end, expected 0", l, result_backlog[l]));
    $display("scoreboard: %0d copies withdrawn, %0d with more than one possible airtime, up to %0d backlogs, %0d cancel waits",
             result_withdrawn, result_ambiguous, result_alternatives, result_cancel_waits);
    $display("scoreboard: %0d tracker restarts, %0d with acknowledgments that may come on either side, %0d words not followed",
             result_track_restarts, result_track_open, result_track_unknown);
    if (ENTRY_PROBE)
      $display("scoreboard: %0d cancels entered their queues, longest wait %0d free edges against a bound of %0d, least margin %0d",
               result_cancels_entered, result_cancel_longest, result_cancel_longest_bound, result_cancel_margin);

    if (workload_figures) begin
      $display("FIGURE latency_cycles %0d", result_latency);
      $display("FIGURE backlog_cycles %0d", backlog_figure);
      if (result_uncontended < 100)
        fail($sformatf("only %0d decisions ran without contention", result_uncontended));
    end
  endtask
