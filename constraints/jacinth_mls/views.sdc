# ============================================================================
# views.sdc - jacinth_mls timing views, functional and scan
# ============================================================================

set constraints [file dirname [info script]]

# VIEW_MODE=scan gives the scan view, functional otherwise.
set view_mode func
if {[info exists ::env(VIEW_MODE)]} {
  set view_mode $::env(VIEW_MODE)
}

if {$view_mode eq "scan"} {
  set core_period   10000
  set fabric_period 10000
} else {
  set core_period   1111
  set fabric_period 2222
}
source $constraints/clocks.sdc

# ---------------------------------------------------------------- mode pins
# The functional views hold scan shift and test mode off. The scan view
# holds test mode on and leaves scan_en free, so that it carries both the
# shift arcs and the capture arcs, scan_en's own among them.
if {$view_mode eq "scan"} {
  set_case_analysis 1 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# ---------------------------------------------------------------- ports
# No driving cell is set, because the view would count the clock port's
# driver into every arc.
set mode_pins_free  0
set resets_bypassed [expr {$view_mode eq "scan"}]
set scan_share      [expr {$view_mode eq "scan" ? 0.40 : 0.10}]
source $constraints/ports.sdc

# scan_en reaches the registers of both clocks.
if {$view_mode eq "scan"} {
  input_budget $core   {scan_en} [expr {round($scan_share * $core_period)}]
  set_input_delay {*}$fabric -add_delay -max [expr {round($scan_share * $fabric_period)}] [get_ports scan_en]
  set_input_delay {*}$fabric -add_delay -min 0 [get_ports scan_en]
}

# ---------------------------------------------------------------- resets
# The asynchronous resets start at the edge of their own clock, so that
# the views keep their arcs into the synchronizers and the TAP. The bounds
# and false paths of the modes' crossings are left to the block's user.
if {!$resets_bypassed} {
  input_budget $core   {rst_core_n}   0
  input_budget $fabric {rst_fabric_n} 0
}
input_budget $tap {trst_n} 0
