# ============================================================================
# floorplan.tcl - slices, reorder macros and pins of the top
# ============================================================================

source $::env(FLOW_ROOT)/common/pin_util.tcl
source $::env(FLOW_ROOT)/common/straps.tcl
source $::env(BUILD_DIR)/outline.tcl

lassign [ord::get_die_area] die_lx die_ly die_ux die_uy
set block [ord::get_db_block]

set west_strip $::outline(west_strip)
set channel    $::outline(channel)

# ------------------------------------------------------------------ slices
# Slice k stands above the channel k, so the south strip under slice 0 and
# the channels between the slices are alike. All four are R0, so one chain
# order and one abstract serve every copy.
set slices {}
set bank_macros {}
foreach inst [find_macros] {
  set name [$inst getName]
  if { [[$inst getMaster] getName] == "mls_slice" && [regexp {^u_slice(\d)$} $name -> index] } {
    dict set slices $index $inst
  } elseif { [regexp {g_bank\\?\[(\d)\\?\]} $name -> index] } {
    dict set bank_macros $index $inst
  }
}
if { [dict size $slices] != 4 || [dict size $bank_macros] != 4 } {
  utl::error FLW 931 "expected four slices and four reorder macros"
}

set slice_master [[dict get $slices 0] getMaster]
set slice_width  [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set pitch        [expr {$slice_height + $channel}]

set slice_y {}
for { set index 0 } { $index < 4 } { incr index } {
  set y [expr {$die_ly + $channel + $index * $pitch}]
  lappend slice_y $y
  place_macro -macro_name [[dict get $slices $index] getName] \
    -location [list [expr {$die_lx + $west_strip}] $y] -orientation R0
}

# ---------------------------------------------------------- reorder macros
# Bank k stands beside slice k, one channel east of it so that the slice's
# east pins keep a plain channel, with its pin edge turned east (MY) toward
# the tracker logic of the column.
set bank_x [expr {$die_lx + $west_strip + $slice_width + $channel}]
for { set index 0 } { $index < 4 } { incr index } {
  place_macro -macro_name [[dict get $bank_macros $index] getName] \
    -location [list $bank_x [lindex $slice_y $index]] -orientation MY
}

# --------------------------------------------------------------- channels
# The channels under the slices carry the wires between the slices and the
# column on M2, M4 and M6, the only horizontal layers that pass there, since
# the slices take M1 to M6. A cell placed along a channel draws its wires
# back to the column through the channel, and with the crossbar of release
# 2.0 the channels' east ends overflowed (13,053 tracks, up to 148%).
# Placement keeps out of each channel east of its first 24 um (a soft
# blockage, which repair buffers may still use), leaving the west ends to
# the descriptor streams' port cells, so the top's logic stands in the
# column beside the pins that it serves.
set channel_open 24.0
set slice_east [expr {$die_lx + $west_strip + $slice_width}]
for { set index 0 } { $index < 4 } { incr index } {
  set high [lindex $slice_y $index]
  set low  [expr {$index == 0 ? $die_ly : [lindex $slice_y [expr {$index - 1}]] + $slice_height}]
  set channel_block [odb::dbBlockage_create $block \
    [ord::microns_to_dbu [expr {$die_lx + $west_strip + $channel_open}]] [ord::microns_to_dbu $low] \
    [ord::microns_to_dbu $slice_east] [ord::microns_to_dbu $high]]
  $channel_block setSoft
}

foreach inst [find_macros] {
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "macro %-40s at %8.3f %8.3f  %s" [$inst getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient]]
}

# ------------------------------------------------------------- pin plan
# From release 2.2 on, every pin keeps the place that it had in release
# 2.0, so the SoC sees the same pins. The constraints below are how 2.0
# placed them.
if { [info exists ::env(PIN_PLAN)] && $::env(PIN_PLAN) != "" } {
  place_planned_pins $::env(PIN_PLAN)
  return
}

# ---------------------------------------------------- west: descriptors
# Descriptor k enters at the height of slice k's own descriptor pins, which
# use the stretch of the slice's west edge above its macros.
for { set index 0 } { $index < 4 } { incr index } {
  set y [lindex $slice_y $index]
  set_io_pin_constraint -region left:[expr {$y + 0.75 * $slice_height}]-[expr {$y + $slice_height}] \
    -pin_names [port_names [list desc${index}_valid desc${index}_ready desc${index}_data*]]
}

# ------------------------------------------------------------ east: links
# Feedback k enters at the height of slice k. Outputs and status words use
# the middle of the edge, beside the crossbar and the link state unit, with
# the core clock and reset between them.
set middle_low  [expr {[lindex $slice_y 1] + 0.5 * $slice_height}]
set middle_high [expr {[lindex $slice_y 2] + 0.5 * $slice_height}]
set_io_pin_constraint -region right:[lindex $slice_y 0]-[expr {[lindex $slice_y 0] + $slice_height}] \
  -pin_names [port_names {fb0_*}]
set_io_pin_constraint -region right:[lindex $slice_y 1]-$middle_low -pin_names [port_names {fb1_*}]
set_io_pin_constraint -region right:$middle_high-[expr {[lindex $slice_y 2] + $slice_height}] \
  -pin_names [port_names {fb2_*}]
set_io_pin_constraint -region right:[lindex $slice_y 3]-[expr {[lindex $slice_y 3] + $slice_height}] \
  -pin_names [port_names {fb3_*}]
spread_groups right $middle_low $middle_high {
  {out0_* out1_*}
  {st0_* st1_* st2_* st3_*}
  {clk_core rst_core_n}
  {out2_* out3_*}
}

# ------------------------------------------------------ north: AHB-Lite
set column_lx [expr {$die_lx + $west_strip + $slice_width}]
set_io_pin_constraint -region top:$column_lx-$die_ux \
  -pin_names [port_names {ahb_* clk_fabric rst_fabric_n}]

# --------------------------------------------------- south: test and TAP
set_io_pin_constraint -region bottom:$column_lx-$die_ux \
  -pin_names [port_names {scan_en test_mode scan_in* scan_out* tck tms tdi tdo trst_n}]

place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks \
  {*}[strap_exclusions {left right}]

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus LOCKED
  }
}
