# ============================================================================
# macros.tcl - slice macros in the west third
# ============================================================================

# Both macros stand on the south edge with their pin edge turned east (MY),
# toward the logic that reads them. The policy macro takes the west corner,
# and the cost macro stands a tap row's width further east, so that the gap
# between them holds cells that reach the policy pins. The rows keep a halo
# from each macro (MACRO_ROWS_HALO_X), and the gap is widened by both halos
# and by two sites (0.108 um), which the row ends lose to the site grid,
# so that its rows still take taps.
set tap_row_min 14.04
set row_halo    $::env(MACRO_ROWS_HALO_X)

lassign [ord::get_core_area] core_lx core_ly core_ux core_uy

set policy {}
set cost   {}
foreach inst [find_macros] {
  switch -glob [[$inst getMaster] getName] {
    fakeram7_256x32 { set policy $inst }
    fakeram_256x64  { set cost   $inst }
  }
}
if { $policy == {} || $cost == {} } {
  utl::error FLW 901 "slice macros not found"
}

set policy_width [ord::dbu_to_microns [[$policy getMaster] getWidth]]
place_macro -macro_name [$policy getName] -location [list $core_lx $core_ly] -orientation MY
place_macro -macro_name [$cost getName] \
  -location [list [expr {$core_lx + $policy_width + $tap_row_min + 2 * $row_halo + 0.108}] $core_ly] -orientation MY

foreach inst [list $policy $cost] {
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "macro %-20s %-16s at %8.3f %8.3f  %s" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient]]
}
