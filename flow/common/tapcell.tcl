# ============================================================================
# tapcell.tcl - well taps and row ends
# ============================================================================

# Taps every 25 um in staggered rows keep every cell well inside the kit's
# 30 um rule. Row pieces too short for a tap are dropped by tapcell, and the
# floorplans leave none that logic needs.
set tap_master "TAPCELL_ASAP7_75t_L"

tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == $tap_master } {
    incr taps
  }
}
puts "tap cells: $taps in [llength [[ord::get_db_block] getRows]] rows"
