# ============================================================================
# flow.sdc - mls_slice place and route, mode pins free
# ============================================================================

set constraints [file dirname [info script]]

set core_period 1111
source $constraints/clocks.sdc

# ---------------------------------------------------------------- ports
# scan_en and test_mode get budgets in place of case analysis, so that
# the flow repairs hold on the shift paths as well.
set mode_pins_free 1
set scan_share     0.10
source $constraints/drivers.sdc
source $constraints/ports.sdc
