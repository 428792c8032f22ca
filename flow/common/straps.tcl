# ============================================================================
# straps.tcl - M6 strap pairs shared by grids and pins
# ============================================================================

# Both levels draw a VDD and a VSS strap on M6 at this pitch. The pin
# scripts keep side pins off the rows of these pairs: a pin beside the end
# of a strap has no way into the core on its own layer.
set ::m6_strap_width   0.288
set ::m6_strap_spacing 0.096
set ::m6_strap_pitch   5.400
set ::m6_strap_offset  1.500
set ::m6_strap_margin  0.100

# place_pins -exclude options for the pairs' rows on the given edges.
proc strap_exclusions { edges } {
  lassign [ord::get_core_area] core_lx core_ly core_ux core_uy
  set pair_height [expr {2 * $::m6_strap_width + $::m6_strap_spacing}]
  set options {}
  for { set center [expr {$core_ly + $::m6_strap_offset}] } { $center < $core_uy } \
      { set center [expr {$center + $::m6_strap_pitch}] } {
    set low  [expr {$center - $::m6_strap_width / 2 - $::m6_strap_margin}]
    set high [expr {$low + $pair_height + 2 * $::m6_strap_margin}]
    foreach edge $edges {
      lappend options -exclude [format "%s:%.3f-%.3f" $edge $low $high]
    }
  }
  return $options
}
