# ============================================================================
# views.sdc - mls_slice timing views, mode pins free
# ============================================================================

set constraints [file dirname [info script]]

set core_period 1111
source $constraints/clocks.sdc

# ---------------------------------------------------------------- ports
# scan_en and test_mode stay free so that the views keep the scan arcs.
# No driving cell is set, because the view would count the clock port's
# driver into every arc.
set mode_pins_free 1
set scan_share     0.10
source $constraints/ports.sdc
