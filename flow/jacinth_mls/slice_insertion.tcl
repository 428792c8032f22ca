# ============================================================================
# slice_insertion.tcl - the routed slice's clock insertion at one corner
# ============================================================================

foreach lef $::env(LEVEL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LEVEL_LIBS) {
  read_liberty $lib
}
read_db $::env(LEVEL_ODB)
read_spef $::env(LEVEL_SPEF)

# ------------------------------------------------------------ constraints
# The top drives each slice's clock pin from a buffer of its own set beside
# the pin, so that cell drives the clock port here.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell $::env(SLICE_CLOCK_BUFFER) -pin Y [get_ports clk]

# ---------------------------------------------------------------- insertion
# The mean of the registers' arrivals, each midway between early and late,
# as the constraints take it for the port budgets, less the port's own
# arrival, which holds the driving cell's delay.
set corner $::env(INSERTION_CORNER)
with_output_to_variable text [list report_arrival -digits 3 [get_ports clk]]
if { ![regexp {\(clk_core \^\) r (\S+):(\S+)} $text -> early late] } {
  utl::error FLW 951 "no rising arrival at the clock port: $text"
}
set port [expr {($early + $late) / 2}]
set mean [expr {[mean_clock_arrival clk_core] - $port}]
set count [llength [all_registers -clock clk_core -edge_triggered]]
set stream [open $::env(INSERTION_FILE) w]
puts $stream [format "%s clk_core %.2f %d %.2f" $corner $mean $count $port]
close $stream
puts [format "slice insertion: %s %.2f ps over %d registers, port %.2f ps" $corner $mean $count $port]
