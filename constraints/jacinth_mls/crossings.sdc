# ============================================================================
# crossings.sdc - jacinth_mls clock crossings and asynchronous inputs
# ============================================================================

# ---------------------------------------------------------------- clk_core and clk_fabric
# The configuration bridge crosses by a four-phase handshake through
# two-flop synchronizers, and holds its request and response words while
# the flag crosses. Each crossing path is bounded to one core period, so a
# held word settles before its synchronized flag can take it, and hold is
# not checked between the unrelated edges.
if {$core_fabric_async} {
  set_max_delay  -ignore_clock_latency $core_period -from [get_clocks clk_core]   -to [get_clocks clk_fabric]
  set_max_delay  -ignore_clock_latency $core_period -from [get_clocks clk_fabric] -to [get_clocks clk_core]
  set_false_path -hold                              -from [get_clocks clk_core]   -to [get_clocks clk_fabric]
  set_false_path -hold                              -from [get_clocks clk_fabric] -to [get_clocks clk_core]
} else {
  # In shift the two roots are one clock, so the scan paths between them
  # (through lockup latches into scan inputs) are timed with hold. The
  # bridge's functional crossings end on the data pins of scan flops, which
  # select their scan input while shifting, and on the first stages of its
  # three synchronizers, which the scan protocol takes as unknown. Hold is
  # not checked on them. Setup still is.
  set_false_path -hold -from [get_clocks clk_fabric] -to [get_pins {u_bridge.*/D}]
  set_false_path -hold -from [get_clocks clk_core]   -to [get_pins {u_ahb.*/D}]
}

# ---------------------------------------------------------------- clk_core and tck
# The BIST run bit enters the core and BIST done enters the TAP through
# two-flop synchronizers, and the fail bits and signature are held while
# done is high. The paths are bounded like the bridge's.
set_max_delay  -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks tck]
set_max_delay  -ignore_clock_latency $core_period -from [get_clocks tck]      -to [get_clocks clk_core]
set_false_path -hold                              -from [get_clocks clk_core] -to [get_clocks tck]
set_false_path -hold                              -from [get_clocks tck]      -to [get_clocks clk_core]

# ---------------------------------------------------------------- resets
# rst_core_n and rst_fabric_n reach only their two-flop synchronizers
# unless test mode bypasses them, so each is bounded to one period of its
# clock with no hold check. The zero input delay only starts the path.
if {!$resets_bypassed} {
  set_input_delay 0 -clock clk_core   [get_ports rst_core_n]
  set_input_delay 0 -clock clk_fabric [get_ports rst_fabric_n]
  set_max_delay  -ignore_clock_latency $core_period   -from [get_ports rst_core_n]
  set_max_delay  -ignore_clock_latency $fabric_period -from [get_ports rst_fabric_n]
  set_false_path -hold                                -from [get_ports {rst_core_n rst_fabric_n}]
}

# In test mode the reset pins drive the logic directly and the two
# synchronizers are bypassed, so nothing reads what their first stages
# capture; hold into them is not checked.
if {$resets_bypassed} {
  set_false_path -hold -to [get_pins {u_core_reset.u_sync.sync_stage1*/D u_fabric_reset.u_sync.sync_stage1*/D}]
}

# trst_n clears the TAP asynchronously in every mode. TMS is held high
# while it rises, so the TAP stays in Test-Logic-Reset, and its recovery
# is bounded to half a TCK cycle with no removal check.
set_input_delay 0 -clock tck [get_ports trst_n]
set_max_delay  -ignore_clock_latency 20000 -from [get_ports trst_n]
set_false_path -hold                       -from [get_ports trst_n]
