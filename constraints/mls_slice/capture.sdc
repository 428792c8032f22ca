# ============================================================================
# capture.sdc - mls_slice at-speed scan capture
# ============================================================================

set constraints [file dirname [info script]]

set core_period 1111
source $constraints/clocks.sdc

# ---------------------------------------------------------------- mode pins
# Capture pulses at speed with the chains held and test mode on.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------- ports
set mode_pins_free 0
set scan_share     0.10
source $constraints/drivers.sdc
source $constraints/ports.sdc
