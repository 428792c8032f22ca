# ============================================================================
# arrivals.tcl - mean clock arrivals of a saved top stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set constraints [open $::env(RESULTS_DIR)/arrivals.sdc w]
puts $constraints "set ::clock_tree_built 1"
puts $constraints "source $::env(ARRIVALS_SDC)"
puts $constraints "set_propagated_clock \[all_clocks\]"
close $constraints
load_design $::env(ARRIVALS_STAGE).odb arrivals.sdc

# ------------------------------------------------------------ parasitics
# A routed stage takes its extracted parasitics at every corner, a globally
# routed one the routes' estimate, a placed one the placement's.
if { [info exists ::env(ARRIVALS_SPEF)] && $::env(ARRIVALS_SPEF) != "" } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ARRIVALS_SPEF)
  }
} elseif { [string match 5_* $::env(ARRIVALS_STAGE)] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# --------------------------------------------------------------- arrivals
# The top's registers against each slice's, which are its clock pin's
# arrival and the slice's own insertion, each midway between early and late.
set insertion [dict create]
foreach scene $::env(SLICE_INSERTION_SCENES) file $::env(SLICE_INSERTION_FILES) {
  set channel [open $file]
  dict set insertion $scene [lindex [split [string trim [read $channel]]] 2]
  close $channel
}
set stream [open $::env(ARRIVALS_REPORT) w]
puts $stream "stage\tscene\tgroup\tmean_ps\tagainst_top_ps"
foreach scene $::env(SLICE_INSERTION_SCENES) {
  set top [mean_clock_arrival clk_core $scene]
  puts $stream [format "%s\t%s\ttop\t%.1f\t0.0" $::env(ARRIVALS_STAGE) $scene $top]
  set sum 0
  set slices [get_cells -filter "ref_name == mls_slice" *]
  foreach slice $slices {
    set pin [get_full_name $slice]/clk
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
    if { ![regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late] } {
      utl::error FLW 952 "no rising arrival at $pin in scene $scene"
    }
    set mean [expr {($early + $late) / 2 + [dict get $insertion $scene]}]
    set sum [expr {$sum + $mean}]
    puts $stream [format "%s\t%s\t%s\t%.1f\t%+.1f" $::env(ARRIVALS_STAGE) $scene [get_full_name $slice] $mean [expr {$mean - $top}]]
  }
  set mean [expr {$sum / [llength $slices]}]
  puts $stream [format "%s\t%s\tslices\t%.1f\t%+.1f" $::env(ARRIVALS_STAGE) $scene $mean [expr {$mean - $top}]]
}
close $stream
puts "arrivals: written to $::env(ARRIVALS_REPORT)"
