# ============================================================================
# pins.tcl - slice pins by interface and edge
# ============================================================================

source $::env(FLOW_ROOT)/common/pin_util.tcl
source $::env(FLOW_ROOT)/common/straps.tcl

# ------------------------------------------------------------------ plan
# From release 2.2 on, every pin keeps the place that it had in release
# 2.0, so the top and the SoC see the same pins. A pin added since has a
# plan of its own, with a free track beside its bus. The groups below are
# how 2.0 placed them.
if { [info exists ::env(PIN_PLAN)] && $::env(PIN_PLAN) != "" } {
  place_planned_pins $::env(PIN_PLAN)
  return
}

lassign [ord::get_die_area] die_lx die_ly die_ux die_uy
set die_width  [expr {$die_ux - $die_lx}]
set die_height [expr {$die_uy - $die_ly}]

# ------------------------------------------------------------ west: descriptors
# The descriptor register sits at the west edge, above the macros, so the
# stream comes in over the upper part of the edge only.
set macro_top 0.0
foreach inst [find_macros] {
  set box [$inst getBBox]
  set macro_top [expr {max($macro_top, [ord::dbu_to_microns [$box yMax]])}]
}
set_io_pin_constraint -region left:[expr {$macro_top + 0.5}]-[expr {$die_uy - 0.5}] \
  -pin_names [port_names {desc_valid desc_ready desc_data*}]

# ---------------------------------------------------- east: the top's column
# From south to north: the slow control ports that serve the macros, feedback
# into the window, reset and clock, then the decision and the link state that
# the predictor reads. Each group gets a stretch of the edge by its size.
set east_groups {
  {cfg_valid cfg_write cfg_flow* cfg_wdata* cfg_done cfg_rdata* init_cost* bist_run bist_done bist_fail* bist_signature* busy}
  {fb_valid fb_ready fb_data*}
  {rst_n clk}
  {dec_release dec_valid dec_data* add_valid* add_time*}
  {link_up* edca_delay* backlog*}
}
spread_groups right $die_ly $die_uy $east_groups

# ----------------------------------------------------------- south: test pins
# The test pins are spread over their stretch rather than packed as a
# group, since neighbouring pins at the least distance leave their M4
# access jogs at the die edge too close together.
set_io_pin_constraint -region bottom:[expr {$die_lx + 0.3 * $die_width}]-[expr {$die_lx + 0.7 * $die_width}] \
  -pin_names [port_names {scan_en test_mode scan_in* scan_out*}]

place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks \
  {*}[strap_exclusions {left right}]

# The placement stage runs the pin placer again; locked pins stay as set here.
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus LOCKED
  }
}
