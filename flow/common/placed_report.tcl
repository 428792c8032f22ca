# ============================================================================
# placed_report.tcl - timing and content of a placed level
# ============================================================================

# Hooked after detailed placement. The design is timed at the slow corner
# with ideal clocks and placement parasitics, as the flow left it, and the
# placed database is written beside the level's netlist as DEF and ODB.
set report_dir $::env(BUILD_DIR)
set block [ord::get_db_block]

estimate_parasitics -placement

# ------------------------------------------------------------------ timing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -format full_clock_expanded > $report_dir/placed_setup.rpt
report_checks -path_delay min -group_path_count 10 > $report_dir/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/placed_drv.rpt
report_checks -unconstrained -path_delay max -group_path_count 1 > $report_dir/placed_unconstrained.rpt

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]

# ------------------------------------------------------------ cell content
set cells 0
set area 0.0
set slvt 0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" } {
    continue
  }
  set name [$master getName]
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if { [string match *_ASAP7_75t_SL $name] } {
    incr slvt
  }
  if { [regexp {^(DFF|SDF)} $name] } {
    incr flops
  }
  if { [string match SDF* $name] } {
    incr scan_flops
  }
}

set summary [open $report_dir/placed_summary.txt w]
puts $summary [format "setup_wns_ps   %.1f" $setup_wns]
puts $summary [format "setup_tns_ps   %.1f" $setup_tns]
puts $summary [format "hold_wns_ps    %.1f" $hold_wns]
puts $summary [format "cells          %d" $cells]
puts $summary [format "cell_area_um2  %.1f" $area]
puts $summary [format "slvt_pct       %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "flops          %d" $flops]
puts $summary [format "scan_flops     %d" $scan_flops]
close $summary
puts [exec cat $report_dir/placed_summary.txt]

# ----------------------------------------------------------------- results
write_def $report_dir/placed.def
write_db  $report_dir/placed.odb
write_verilog $report_dir/placed.v
