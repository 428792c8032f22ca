# ============================================================================
# bist.sdc - jacinth_mls memory BIST at speed
# ============================================================================

set constraints [file dirname [info script]]

set core_period   1111
set fabric_period 2222
source $constraints/clocks.sdc

# ---------------------------------------------------------------- mode pins
# BIST runs with scan shift and test mode off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The March engine owns the four reorder-release macros for the whole
# mode, so the collar select is held at its register (QN low is a select
# of 1).
set_case_analysis 0 [get_pins u_march.sel*/QN]

# ---------------------------------------------------------------- ports
set mode_pins_free  0
set resets_bypassed 0
set scan_share      0.10
source $constraints/drivers.sdc
source $constraints/ports.sdc

# ---------------------------------------------------------------- crossings
set core_fabric_async 1
source $constraints/crossings.sdc
