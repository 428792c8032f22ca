{
  "top": "jacinth_mls",
  "files": [
    "rtl/mls_pkg.sv",
    "rtl/mls_sync.sv",
    "rtl/mls_reset_sync.sv",
    "rtl/mls_psa.sv",
    "rtl/mls_march.sv",
    "rtl/mls_clock_gate.sv",
    "rtl/mls_sram_256x64.sv",
    "rtl/mls_sram_256x32.sv",
    "rtl/mls_slice_sweep.sv",
    "rtl/mls_slice_window.sv",
    "rtl/mls_slice_feedback.sv",
    "rtl/mls_slice_policy.sv",
    "rtl/mls_slice_predict.sv",
    "rtl/mls_slice_select.sv",
    "rtl/mls_slice_credit.sv",
    "rtl/mls_slice.sv",
    "rtl/mls_fifo.sv",
    "rtl/mls_link_state.sv",
    "rtl/mls_backlog.sv",
    "rtl/mls_xbar.sv",
    "rtl/mls_tracker_bank.sv",
    "rtl/mls_tracker.sv",
    "rtl/mls_cfg_regs.sv",
    "rtl/mls_core_ctrl.sv",
    "rtl/mls_ahb_slave.sv",
    "rtl/mls_bridge_core.sv",
    "rtl/mls_tap.sv",
    "rtl/jacinth_mls.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "clk_fabric", "period_ns": 2.222, "target_ns": 2.222},
    {"port": "tck", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rst_fabric_n", "active": "low", "sync": true},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "jacinth_tb",
    "files": ["tb/jacinth_tb_pkg.sv", "tb/jacinth_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=pressure,ready_edges",
      "+test=tap_bist,bist_faults,bist_abort_march,bist_abort_drain",
      "+test=r1_misses,r3_out_of_order,withdraw_backlog",
      "+test=r2_ack_burst,late_ack,bist_withdraw,tracker_wrap,tracker_flags,tracker_fail_wrap",
      "+test=r4_policy,cancel_order,posted_read,ahb_reset_phase",
      "+test=r5_drain,r10_conflict,held_turn",
      "+test=full_link,tracker_stop,stopped_partner,xbar_nowithdraw",
      "+test=window_victim,hits_only,full_stall,xbar_cancelwait",
      "+test=lanes,link_storm,finish_burst",
      "+test=dup_heavy"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/jacinth_model.py",
  "macros": [
    {"name": "fakeram_256x64", "model": "sim/fakeram_256x64.sv"},
    {"name": "fakeram7_256x32", "model": "sim/fakeram7_256x32.sv"},
    {"name": "mls_slice", "design": "designs/mls_slice.json"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/jacinth_mls/config.mk", "sdc": ["constraints/jacinth_mls/flow.sdc"]},
  "goal": {"figure": "bench_throughput_permille", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
