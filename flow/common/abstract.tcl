# ============================================================================
# abstract.tcl - slice LEF and one corner's timing view
# ============================================================================

# One corner a session, and constraints without driving cells, so that the
# view carries neither another corner's delays nor the clock port's driver.
foreach lef $::env(LEVEL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LEVEL_LIBS) {
  read_liberty $lib
}
read_db $::env(LEVEL_ODB)

# ------------------------------------------------------------ constraints
# The routed slice has its tree, so the budgets count from its registers'
# mean arrival, and the model carries the tree's latency from the clock pin.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ------------------------------------------------------------ parasitics
if { [info exists ::env(LEVEL_SPEF)] } {
  read_spef $::env(LEVEL_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# ------------------------------------------------------------------ views
set corner [string tolower $::env(VIEW_CORNER)]
write_timing_model -library_name mls_slice_$corner -cell_name mls_slice $::env(BUILD_DIR)/mls_slice_$corner.lib
if { $corner == "ss" } {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/mls_slice.lef
}
