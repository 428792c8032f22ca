# ============================================================================
# floorplan.tcl - slice macros and pins at the floorplan
# ============================================================================

# Sourced after the tracks are made. Macros go first, since the descriptor
# pins use the stretch of the west edge above them.
source $::env(FLOW_ROOT)/mls_slice/macros.tcl
source $::env(FLOW_ROOT)/mls_slice/pins.tcl
