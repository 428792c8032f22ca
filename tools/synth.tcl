# ============================================================================
# synth.tcl - gatesyn synthesis of one level
# ============================================================================

set top      $::env(SYNTH_TOP)
set out_dir  $::env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# ---------------------------------------------------------------- libraries
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# ------------------------------------------------------------------ sources
# Every register of the RTL keeps its own flip-flop with the polarity that
# the RTL gives it, so that scan swap, equivalence and the register checks of
# sign-off see the same set of registers in every build.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set box_options {}
if { [info exists ::env(SYNTH_BLACKBOX)] } {
  foreach box $::env(SYNTH_BLACKBOX) {
    lappend box_options -blackbox $box
  }
}
read_rtl -top $top {*}$box_options {*}$::env(SYNTH_RTL)

# -------------------------------------------------------------- constraints
# The constraints source the sign-off helper for their port budgets.
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ---------------------------------------------------------------- synthesis
synthesize -stages $out_dir/stages

# ------------------------------------------------------------------ reports
report_results
report_design_area
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_checks -path_count 20 > $out_dir/synth_paths.rpt
write_netlist $out_dir/synth.v
