# ============================================================================
# eco_hold.tcl - hold repair of one test mode on a routed level
# ============================================================================

# The flow's constraints leave the mode pins free and the resets without a
# hold check, so hold that only a test mode times (a reset input in
# capture, say) is not repaired before routing. This stage times the routed
# database in one test mode with extracted parasitics, repairs hold there,
# and routes the changed nets again. It runs once for each test mode.
source $::env(SCRIPTS_DIR)/load.tcl

# The database is read with the mode's own constraints alone, as sign-off
# reads them, behind the built tree.
set mode_sdc [open $::env(RESULTS_DIR)/eco_mode.sdc w]
puts $mode_sdc "set ::clock_tree_built 1"
puts $mode_sdc "source $::env(ECO_MODE_SDC)"
puts $mode_sdc "set_propagated_clock \[all_clocks\]"
close $mode_sdc
load_design 6_1_fill.odb eco_mode.sdc

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# --------------------------------------------------------------- parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_mode.spef

# Each corner takes the parasitics, or the fast one would be timed on
# estimates.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_mode.spef
}

# ------------------------------------------------------------------ repair
remove_fillers
global_route -start_incremental

puts "eco hold: [file tail $::env(ECO_MODE_SDC)] worst hold [sta::worst_slack -min] ps"
set before [llength [$block getInsts]]
# Only ends that miss are mended in a test mode, since a margin there pads
# hundreds of ends that meet. In func the routed scan links come out a few
# ps short of the margin that repair before routing gave them, so that mode
# takes ECO_HOLD_MARGIN.
set hold_margin 0
if { [info exists ::env(ECO_HOLD_MARGIN)] } {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
repair_timing -hold -hold_margin $hold_margin -verbose
set added [expr {[llength [$block getInsts]] - $before}]

# Clock cells stay where the tree and the clock ECO put them.
set fixed {}
if { [info exists ::env(ECO_HOLD_FIXED)] } {
  foreach inst [$block getInsts] {
    foreach pattern $::env(ECO_HOLD_FIXED) {
      if { [string match $pattern [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
        break
      }
    }
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------ routing
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
puts "eco hold: $added cells added in [file tail $::env(ECO_MODE_SDC)]"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
