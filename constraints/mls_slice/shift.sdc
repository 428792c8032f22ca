# ============================================================================
# shift.sdc - mls_slice scan shift at the test clock
# ============================================================================

set constraints [file dirname [info script]]

set core_period 10000
source $constraints/clocks.sdc

# ---------------------------------------------------------------- mode pins
# Shift moves every chain with test mode on.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------- ports
set mode_pins_free 0
set scan_share     0.40
source $constraints/drivers.sdc
source $constraints/ports.sdc
