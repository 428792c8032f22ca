# ============================================================================
# abstract.tcl - a level's LEF and one corner's timing view
# ============================================================================

# One corner a session, and constraints without driving cells, so that the
# view carries neither another corner's delays nor the clock port's driver.
# A hardened block inside the level comes in by its own view of the corner.
foreach lef $::env(LEVEL_LEFS) {
  read_lef $lef
}
set libs $::env(LEVEL_LIBS)
if { [info exists ::env(VIEW_BLOCK_LIBS)] } {
  lappend libs {*}$::env(VIEW_BLOCK_LIBS)
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(LEVEL_ODB)
set level [[ord::get_db_block] getName]

# ------------------------------------------------------------ constraints
# The routed level has its tree, so the budgets count from its registers'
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
# A test mode's view is named after the mode. The LEF comes with the
# functional view of the slow corner.
set corner [string tolower $::env(VIEW_CORNER)]
set name $level
if { [info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) != "func" } {
  set name ${level}_$::env(VIEW_MODE)
}
write_timing_model -library_name ${name}_$corner -cell_name $level $::env(BUILD_DIR)/${name}_$corner.lib
if { $corner == "ss" && $name == $level } {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$level.lef
}
