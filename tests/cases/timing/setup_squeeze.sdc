# ============================================================================
# setup_squeeze.sdc - planted fault: 0.9 ns more setup margin on clk_core
# ============================================================================

set_clock_uncertainty -setup 900 [get_clocks clk_core]
