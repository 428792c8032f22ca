// ============================================================================
// jacinth_mls.sv - multi-link steering engine top level
// ============================================================================

module jacinth_mls
  import mls_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  clk_fabric,
  input  logic                  rst_fabric_n,

  // ---------------------------------------------------------------- descriptors
  input  logic                  desc0_valid,
  output logic                  desc0_ready,
  input  logic [DESC_BITS-1:0]  desc0_data,
  input  logic                  desc1_valid,
  output logic                  desc1_ready,
  input  logic [DESC_BITS-1:0]  desc1_data,
  input  logic                  desc2_valid,
  output logic                  desc2_ready,
  input  logic [DESC_BITS-1:0]  desc2_data,
  input  logic                  desc3_valid,
  output logic                  desc3_ready,
  input  logic [DESC_BITS-1:0]  desc3_data,

  // ---------------------------------------------------------------- outputs
  output logic                  out0_valid,
  input  logic                  out0_ready,
  input  logic                  out0_stop,
  output logic [OUT_BITS-1:0]   out0_data,
  output logic                  out1_valid,
  input  logic                  out1_ready,
  input  logic                  out1_stop,
  output logic [OUT_BITS-1:0]   out1_data,
  output logic                  out2_valid,
  input  logic                  out2_ready,
  input  logic                  out2_stop,
  output logic [OUT_BITS-1:0]   out2_data,
  output logic                  out3_valid,
  input  logic                  out3_ready,
  input  logic                  out3_stop,
  output logic [OUT_BITS-1:0]   out3_data,

  // ---------------------------------------------------------------- feedback
  input  logic                  fb0_valid,
  output logic                  fb0_ready,
  input  logic [FB_BITS-1:0]    fb0_data,
  input  logic                  fb1_valid,
  output logic                  fb1_ready,
  input  logic [FB_BITS-1:0]    fb1_data,
  input  logic                  fb2_valid,
  output logic                  fb2_ready,
  input  logic [FB_BITS-1:0]    fb2_data,
  input  logic                  fb3_valid,
  output logic                  fb3_ready,
  input  logic [FB_BITS-1:0]    fb3_data,

  // ---------------------------------------------------------------- status
  input  logic                  st0_valid,
  output logic                  st0_ready,
  input  logic [ST_BITS-1:0]    st0_data,
  input  logic                  st1_valid,
  output logic                  st1_ready,
  input  logic [ST_BITS-1:0]    st1_data,
  input  logic                  st2_valid,
  output logic                  st2_ready,
  input  logic [ST_BITS-1:0]    st2_data,
  input  logic                  st3_valid,
  output logic                  st3_ready,
  input  logic [ST_BITS-1:0]    st3_data,

  // ---------------------------------------------------------------- configuration
  input  logic                  ahb_hsel,
  input  logic [15:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic [31:0]           ahb_hrdata,

  // ---------------------------------------------------------------- test
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out,
  input  logic                  tck,
  input  logic                  tms,
  input  logic                  tdi,
  output logic                  tdo,
  input  logic                  trst_n
);

  // ================================================================ port groups
  logic [NUM_SLICES-1:0]                desc_valid;
  logic [NUM_SLICES-1:0]                desc_ready;
  logic [NUM_SLICES-1:0][DESC_BITS-1:0] desc_data;
  logic [NUM_SLICES-1:0]                fb_valid;
  logic [NUM_SLICES-1:0]                fb_ready;
  logic [NUM_SLICES-1:0][FB_BITS-1:0]   fb_data;
  logic [NUM_LINKS-1:0]                 st_valid;
  logic [NUM_LINKS-1:0]                 st_ready;
  logic [NUM_LINKS-1:0][ST_BITS-1:0]    st_data;
  logic [NUM_LINKS-1:0]                 out_valid;
  logic [NUM_LINKS-1:0]                 out_ready;
  logic [NUM_LINKS-1:0]                 out_stop;
  logic [NUM_LINKS-1:0][OUT_BITS-1:0]   out_data;

  assign desc_valid = {desc3_valid, desc2_valid, desc1_valid, desc0_valid};
  assign desc_data  = {desc3_data, desc2_data, desc1_data, desc0_data};
  assign fb_valid   = {fb3_valid, fb2_valid, fb1_valid, fb0_valid};
  assign fb_data    = {fb3_data, fb2_data, fb1_data, fb0_data};
  assign st_valid   = {st3_valid, st2_valid, st1_valid, st0_valid};
  assign st_data    = {st3_data, st2_data, st1_data, st0_data};
  assign out_ready  = {out3_ready, out2_ready, out1_ready, out0_ready};
  assign out_stop   = {out3_stop, out2_stop, out1_stop, out0_stop};

  assign {desc3_ready, desc2_ready, desc1_ready, desc0_ready} = desc_ready;
  assign {fb3_ready, fb2_ready, fb1_ready, fb0_ready}         = fb_ready;
  assign {st3_ready, st2_ready, st1_ready, st0_ready}         = st_ready;
  assign {out3_valid, out2_valid, out1_valid, out0_valid}     = out_valid;
  assign {out3_data, out2_data, out1_data, out0_data}         = out_data;

  // ================================================================ resets
  // The synchronized reset closes the ports at the edge at which it is
  // registered for the logic. A word is never accepted into a unit in reset.
  logic                  core_reset_n;
  logic                  fabric_rst_n;
  logic                  port_live;
  logic                  core_rst_n;
  logic [NUM_SLICES-1:0] slice_rst_n;

  mls_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  mls_reset_sync u_fabric_reset (
    .clk       (clk_fabric),
    .rst_in_n  (rst_fabric_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_rst_n)
  );

  always_ff @(posedge clk_core) begin
    port_live   <= core_reset_n;
    core_rst_n  <= core_reset_n;
    slice_rst_n <= {NUM_SLICES{core_reset_n}};
  end

  // ================================================================ control
  logic                            bist_run;
  logic                            drained;
  logic                            ports_open;
  logic                            status_open;
  logic                            sweep;
  logic [7:0]                      sweep_addr;
  logic                            bist_running;
  logic                            slice_bist_run;
  logic                            march_run;
  logic                            status_done;
  logic [11:0]                     status_fail;
  logic [15:0]                     status_signature;

  logic [NUM_SLICES-1:0]           slice_busy;
  logic [NUM_SLICES-1:0]           slice_bist_done;
  logic [NUM_SLICES-1:0][1:0]      slice_bist_fail;
  logic [NUM_SLICES-1:0][15:0]     slice_bist_signature;

  logic                            march_done;
  logic [NUM_SLICES-1:0]           march_fail;
  logic [15:0]                     march_signature;

  mls_core_ctrl u_ctrl (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .bist_run             (bist_run),
    .drained              (drained),
    .slice_busy           (slice_busy),
    .slice_bist_done      (slice_bist_done),
    .slice_bist_fail      (slice_bist_fail),
    .slice_bist_signature (slice_bist_signature),
    .march_done           (march_done),
    .march_fail           (march_fail),
    .march_signature      (march_signature),
    .ports_open           (ports_open),
    .status_open          (status_open),
    .sweep                (sweep),
    .sweep_addr           (sweep_addr),
    .bist_running         (bist_running),
    .slice_bist_run       (slice_bist_run),
    .march_run            (march_run),
    .status_done          (status_done),
    .status_fail          (status_fail),
    .status_signature     (status_signature)
  );

  // ================================================================ descriptor ports
  logic                  port_open;
  logic [NUM_SLICES-1:0] slice_desc_valid;
  logic [NUM_SLICES-1:0] slice_desc_ready;

  assign port_open        = port_live & ports_open;
  assign slice_desc_valid = desc_valid & {NUM_SLICES{port_open}};
  assign desc_ready       = slice_desc_ready & {NUM_SLICES{port_open}};

  // ================================================================ feedback ports
  logic [NUM_SLICES-1:0]              slice_fb_ready;
  logic [NUM_SLICES-1:0]              fb_transfer;
  logic [NUM_SLICES-1:0]              fb_port_valid;
  // Reserved feedback bits are not registered; the slices see them as 0.
  localparam int FB_USED_BITS = 42;

  logic [NUM_SLICES-1:0][FB_USED_BITS-1:0] fb_port_used;
  logic [NUM_SLICES-1:0][FB_BITS-1:0]      fb_port_data;
  logic [NUM_SLICES-1:0]              ack_room;
  logic [NUM_SLICES-1:0]              ack_arriving;
  logic [NUM_SLICES-1:0]              ack_push;
  logic [NUM_SLICES-1:0][22:0]        ack_data;

  assign fb_ready    = slice_fb_ready & ack_room & {NUM_SLICES{port_open}};
  assign fb_transfer = fb_valid & fb_ready;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      fb_port_valid <= '0;
    end else begin
      fb_port_valid <= fb_transfer;
    end
  end

  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_feedback
    assign fb_port_data[k] = {(FB_BITS - FB_USED_BITS)'(0), fb_port_used[k]};

    always_ff @(posedge clk_core) begin
      if (fb_transfer[k]) begin
        fb_port_used[k] <= fb_data[k][FB_USED_BITS-1:0];
      end
    end

    // Every duplicate copy reaches the tracker, a failed one flagged in bit 22.
    assign ack_arriving[k] = fb_transfer[k] && fb_data[k][25];
    assign ack_push[k]     = fb_port_valid[k] && fb_port_data[k][25];
    assign ack_data[k]     = {!fb_port_data[k][24], fb_port_data[k][7:0], fb_port_data[k][23:12], fb_port_data[k][11:10]};
  end

  // ================================================================ link state and backlog
  logic [NUM_LINKS-1:0]                              drained_valid;
  logic [NUM_LINKS-1:0][18:0]                        drained_time;
  logic [NUM_LINKS-1:0]                              withdrawn_valid;
  logic [NUM_LINKS-1:0][TIME_BITS-1:0]               withdrawn_time;
  logic [NUM_SLICES-1:0][NUM_LINKS-1:0]              slice_link_up;
  logic [NUM_SLICES-1:0][NUM_LINKS*28-1:0]           slice_edca;
  logic [NUM_SLICES-1:0][NUM_LINKS*TIME_BITS-1:0]    slice_backlog;
  logic [NUM_SLICES-1:0][NUM_LINKS-1:0]              add_valid;
  logic [NUM_SLICES-1:0][NUM_LINKS*TIME_BITS-1:0]    add_time;

  assign st_ready = {NUM_LINKS{port_live & status_open}};

  mls_link_state u_link_state (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .st_valid      (st_valid),
    .st_ready      (st_ready),
    .st_data       (st_data),
    .drained_valid (drained_valid),
    .drained       (drained_time),
    .slice_link_up (slice_link_up),
    .slice_edca    (slice_edca)
  );

  mls_backlog u_backlog (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .add_valid       (add_valid),
    .add_time        (add_time),
    .drained_valid   (drained_valid),
    .drained         (drained_time),
    .withdrawn_valid (withdrawn_valid),
    .withdrawn_time  (withdrawn_time),
    .slice_backlog   (slice_backlog)
  );

  // ================================================================ crossbar
  logic [NUM_SLICES-1:0]                dec_valid;
  logic [NUM_SLICES-1:0][DEC_BITS-1:0]  dec_data;
  logic [NUM_SLICES-1:0]                dec_release;
  logic [NUM_SLICES-1:0]                drop;
  logic [NUM_LINKS-1:0]                 cancel_valid;
  logic [NUM_LINKS-1:0][21:0]           cancel_data;
  logic [NUM_LINKS-1:0]                 cancel_pop;
  logic [NUM_LINKS-1:0]                 cancel_sent;
  logic                                 xbar_idle;

  mls_xbar u_xbar (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .dec_valid       (dec_valid),
    .dec_data        (dec_data),
    .dec_release     (dec_release),
    .drop            (drop),
    .cancel_valid    (cancel_valid),
    .cancel_data     (cancel_data),
    .cancel_pop      (cancel_pop),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_stop        (out_stop),
    .out_data        (out_data),
    .cancel_sent     (cancel_sent),
    .withdrawn_valid (withdrawn_valid),
    .withdrawn_time  (withdrawn_time),
    .idle            (xbar_idle)
  );

  // ================================================================ duplicate tracker
  logic [NUM_SLICES-1:0]       restart;
  logic [NUM_SLICES-1:0][19:0] restart_data;
  logic [NUM_SLICES-1:0]       late;
  logic                        tracker_idle;
  logic                        march_sel;
  logic                        march_ce;
  logic                        march_we;
  logic [7:0]                  march_addr;
  logic [63:0]                 march_wdata;
  logic [NUM_SLICES*64-1:0]    march_rdata;

  // flow and sequence number of a restarting duplicate
  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_restart
    assign restart[k]      = dec_valid[k] && dec_data[k][DEC_RESTART];
    assign restart_data[k] = {dec_data[k][13:6], dec_data[k][25:14]};
  end

  mls_tracker u_tracker (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .ack_push     (ack_push),
    .ack_data     (ack_data),
    .ack_arriving (ack_arriving),
    .ack_room     (ack_room),
    .restart      (restart),
    .restart_data (restart_data),
    .cancel_valid (cancel_valid),
    .cancel_data  (cancel_data),
    .cancel_pop   (cancel_pop),
    .late         (late),
    .sweep        (sweep),
    .sweep_addr   (sweep_addr),
    .bist_sel     (march_sel),
    .bist_ce      (march_ce),
    .bist_we      (march_we),
    .bist_addr    (march_addr),
    .bist_wdata   (march_wdata),
    .bist_rdata   (march_rdata),
    .idle         (tracker_idle)
  );

  mls_march #(
    .NUM   (NUM_SLICES),
    .WIDTH (64)
  ) u_march (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .run       (march_run),
    .done      (march_done),
    .fail      (march_fail),
    .signature (march_signature),
    .sel       (march_sel),
    .ce        (march_ce),
    .we        (march_we),
    .addr      (march_addr),
    .wdata     (march_wdata),
    .rdata     (march_rdata)
  );

  // ================================================================ configuration
  logic                           bus_req;
  logic                           bus_req_write;
  logic [15:0]                    bus_req_addr;
  logic [31:0]                    bus_req_wdata;
  logic                           bus_ack;
  logic                           bus_ack_error;
  logic [31:0]                    bus_ack_rdata;
  logic                           core_open;

  logic                           cfg_valid;
  logic                           cfg_write;
  logic [15:0]                    cfg_addr;
  logic [31:0]                    cfg_wdata;
  logic                           cfg_done;
  logic                           cfg_error;
  logic [31:0]                    cfg_rdata;
  logic                           cfg_busy;

  logic [NUM_SLICES-1:0]          slice_cfg_valid;
  logic                           slice_cfg_write;
  logic [FLOW_BITS-1:0]           slice_cfg_flow;
  logic [31:0]                    slice_cfg_wdata;
  logic [NUM_SLICES-1:0]          slice_cfg_done;
  logic [NUM_SLICES-1:0][31:0]    slice_cfg_rdata;
  logic [COST_BITS-1:0]           init_cost;

  assign core_open = ports_open;

  mls_ahb_slave u_ahb (
    .clk           (clk_fabric),
    .rst_n         (fabric_rst_n),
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
    .req           (bus_req),
    .req_write     (bus_req_write),
    .req_addr      (bus_req_addr),
    .req_wdata     (bus_req_wdata),
    .ack           (bus_ack),
    .ack_error     (bus_ack_error),
    .ack_rdata     (bus_ack_rdata),
    .core_open     (core_open)
  );

  mls_bridge_core u_bridge (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .req       (bus_req),
    .req_write (bus_req_write),
    .req_addr  (bus_req_addr),
    .req_wdata (bus_req_wdata),
    .ack       (bus_ack),
    .ack_error (bus_ack_error),
    .ack_rdata (bus_ack_rdata),
    .cfg_valid (cfg_valid),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_done  (cfg_done),
    .cfg_error (cfg_error),
    .cfg_rdata (cfg_rdata)
  );

  mls_cfg_regs u_cfg (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_done        (cfg_done),
    .cfg_error       (cfg_error),
    .cfg_rdata       (cfg_rdata),
    .slice_cfg_valid (slice_cfg_valid),
    .slice_cfg_write (slice_cfg_write),
    .slice_cfg_flow  (slice_cfg_flow),
    .slice_cfg_wdata (slice_cfg_wdata),
    .slice_cfg_done  (slice_cfg_done),
    .slice_cfg_rdata (slice_cfg_rdata),
    .init_cost       (init_cost),
    .ports_open      (ports_open),
    .bist_running    (bist_running),
    .drop            (drop),
    .late            (late),
    .cancel_sent     (cancel_sent),
    .busy            (cfg_busy)
  );

  // ================================================================ drain detect
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= xbar_idle && tracker_idle && (fb_port_valid == '0) && !cfg_busy;
    end
  end

  // ================================================================ test access
  logic tap_bist_run;

  mls_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .bist_run         (tap_bist_run),
    .status_done      (status_done),
    .status_fail      (status_fail),
    .status_signature (status_signature)
  );

  mls_sync #(
    .WIDTH (1)
  ) u_bist_sync (
    .clk (clk_core),
    .d   (tap_bist_run),
    .q   (bist_run)
  );

  // ================================================================ scan chains
  // Top chain i runs through partition chains 3i to 3i+2, numbered six to a
  // slice.
  logic [NUM_SLICES-1:0][5:0] slice_scan_in;
  logic [NUM_SLICES-1:0][5:0] slice_scan_out;

  for (genvar i = 0; i < 8; i++) begin : g_chain
    localparam int SLICE = i / 2;
    localparam int FIRST = 3 * (i % 2);

    assign slice_scan_in[SLICE][FIRST]     = scan_in[i];
    assign slice_scan_in[SLICE][FIRST + 1] = slice_scan_out[SLICE][FIRST];
    assign slice_scan_in[SLICE][FIRST + 2] = slice_scan_out[SLICE][FIRST + 1];
    assign scan_out[i]                     = slice_scan_out[SLICE][FIRST + 2];
  end

  // ================================================================ slices
  mls_slice u_slice0 (
    .clk            (clk_core),
    .rst_n          (slice_rst_n[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[0]),
    .scan_out       (slice_scan_out[0]),
    .desc_valid     (slice_desc_valid[0]),
    .desc_ready     (slice_desc_ready[0]),
    .desc_data      (desc_data[0]),
    .fb_valid       (fb_port_valid[0]),
    .fb_ready       (slice_fb_ready[0]),
    .fb_data        (fb_port_data[0]),
    .link_up        (slice_link_up[0]),
    .edca_delay     (slice_edca[0]),
    .backlog        (slice_backlog[0]),
    .add_valid      (add_valid[0]),
    .add_time       (add_time[0]),
    .dec_valid      (dec_valid[0]),
    .dec_data       (dec_data[0]),
    .dec_release    (dec_release[0]),
    .cfg_valid      (slice_cfg_valid[0]),
    .cfg_write      (slice_cfg_write),
    .cfg_flow       (slice_cfg_flow),
    .cfg_wdata      (slice_cfg_wdata),
    .cfg_done       (slice_cfg_done[0]),
    .cfg_rdata      (slice_cfg_rdata[0]),
    .init_cost      (init_cost),
    .bist_run       (slice_bist_run),
    .bist_done      (slice_bist_done[0]),
    .bist_fail      (slice_bist_fail[0]),
    .bist_signature (slice_bist_signature[0]),
    .busy           (slice_busy[0])
  );

  mls_slice u_slice1 (
    .clk            (clk_core),
    .rst_n          (slice_rst_n[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[1]),
    .scan_out       (slice_scan_out[1]),
    .desc_valid     (slice_desc_valid[1]),
    .desc_ready     (slice_desc_ready[1]),
    .desc_data      (desc_data[1]),
    .fb_valid       (fb_port_valid[1]),
    .fb_ready       (slice_fb_ready[1]),
    .fb_data        (fb_port_data[1]),
    .link_up        (slice_link_up[1]),
    .edca_delay     (slice_edca[1]),
    .backlog        (slice_backlog[1]),
    .add_valid      (add_valid[1]),
    .add_time       (add_time[1]),
    .dec_valid      (dec_valid[1]),
    .dec_data       (dec_data[1]),
    .dec_release    (dec_release[1]),
    .cfg_valid      (slice_cfg_valid[1]),
    .cfg_write      (slice_cfg_write),
    .cfg_flow       (slice_cfg_flow),
    .cfg_wdata      (slice_cfg_wdata),
    .cfg_done       (slice_cfg_done[1]),
    .cfg_rdata      (slice_cfg_rdata[1]),
    .init_cost      (init_cost),
    .bist_run       (slice_bist_run),
    .bist_done      (slice_bist_done[1]),
    .bist_fail      (slice_bist_fail[1]),
    .bist_signature (slice_bist_signature[1]),
    .busy           (slice_busy[1])
  );

  mls_slice u_slice2 (
    .clk            (clk_core),
    .rst_n          (slice_rst_n[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[2]),
    .scan_out       (slice_scan_out[2]),
    .desc_valid     (slice_desc_valid[2]),
    .desc_ready     (slice_desc_ready[2]),
    .desc_data      (desc_data[2]),
    .fb_valid       (fb_port_valid[2]),
    .fb_ready       (slice_fb_ready[2]),
    .fb_data        (fb_port_data[2]),
    .link_up        (slice_link_up[2]),
    .edca_delay     (slice_edca[2]),
    .backlog        (slice_backlog[2]),
    .add_valid      (add_valid[2]),
    .add_time       (add_time[2]),
    .dec_valid      (dec_valid[2]),
    .dec_data       (dec_data[2]),
    .dec_release    (dec_release[2]),
    .cfg_valid      (slice_cfg_valid[2]),
    .cfg_write      (slice_cfg_write),
    .cfg_flow       (slice_cfg_flow),
    .cfg_wdata      (slice_cfg_wdata),
    .cfg_done       (slice_cfg_done[2]),
    .cfg_rdata      (slice_cfg_rdata[2]),
    .init_cost      (init_cost),
    .bist_run       (slice_bist_run),
    .bist_done      (slice_bist_done[2]),
    .bist_fail      (slice_bist_fail[2]),
    .bist_signature (slice_bist_signature[2]),
    .busy           (slice_busy[2])
  );

  mls_slice u_slice3 (
    .clk            (clk_core),
    .rst_n          (slice_rst_n[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[3]),
    .scan_out       (slice_scan_out[3]),
    .desc_valid     (slice_desc_valid[3]),
    .desc_ready     (slice_desc_ready[3]),
    .desc_data      (desc_data[3]),
    .fb_valid       (fb_port_valid[3]),
    .fb_ready       (slice_fb_ready[3]),
    .fb_data        (fb_port_data[3]),
    .link_up        (slice_link_up[3]),
    .edca_delay     (slice_edca[3]),
    .backlog        (slice_backlog[3]),
    .add_valid      (add_valid[3]),
    .add_time       (add_time[3]),
    .dec_valid      (dec_valid[3]),
    .dec_data       (dec_data[3]),
    .dec_release    (dec_release[3]),
    .cfg_valid      (slice_cfg_valid[3]),
    .cfg_write      (slice_cfg_write),
    .cfg_flow       (slice_cfg_flow),
    .cfg_wdata      (slice_cfg_wdata),
    .cfg_done       (slice_cfg_done[3]),
    .cfg_rdata      (slice_cfg_rdata[3]),
    .init_cost      (init_cost),
    .bist_run       (slice_bist_run),
    .bist_done      (slice_bist_done[3]),
    .bist_fail      (slice_bist_fail[3]),
    .bist_signature (slice_bist_signature[3]),
    .busy           (slice_busy[3])
  );

endmodule
