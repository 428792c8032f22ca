# ============================================================================
# func.sdc - jacinth_mls functional mode
# ============================================================================

set constraints [file dirname [info script]]

set core_period   1111
set fabric_period 2222
source $constraints/clocks.sdc

# ---------------------------------------------------------------- mode pins
# Functional operation holds scan shift and test mode off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------- ports
set mode_pins_free  0
set resets_bypassed 0
set scan_share      0.10
source $constraints/drivers.sdc
source $constraints/ports.sdc

# ---------------------------------------------------------------- crossings
set core_fabric_async 1
source $constraints/crossings.sdc
