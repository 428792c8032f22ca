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
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner [string tolower $::env(VIEW_CORNER)]
write_timing_model -library_name mls_slice_$corner -cell_name mls_slice $::env(BUILD_DIR)/mls_slice_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/mls_slice.lef
