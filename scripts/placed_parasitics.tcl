# ============================================================================
# placed_parasitics.tcl - placement estimate of a level's parasitics
# ============================================================================

# Stands in for the extracted SPEF until a level is routed. Inputs come
# from the environment: ESTIMATE_DB, ESTIMATE_LIBS, ESTIMATE_RC and
# ESTIMATE_SPEF.
foreach name {ESTIMATE_DB ESTIMATE_LIBS ESTIMATE_RC ESTIMATE_SPEF} {
  if { ![info exists ::env($name)] } {
    puts "ESTIMATE ERROR: $name is not set"
    exit 2
  }
}
foreach path [concat $::env(ESTIMATE_DB) $::env(ESTIMATE_LIBS) $::env(ESTIMATE_RC)] {
  if { ![file isfile $path] } {
    puts "ESTIMATE ERROR: missing file $path"
    exit 2
  }
}

foreach library $::env(ESTIMATE_LIBS) {
  read_liberty $library
}
read_db $::env(ESTIMATE_DB)
source $::env(ESTIMATE_RC)
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)

if { ![file isfile $::env(ESTIMATE_SPEF)] } {
  puts "ESTIMATE ERROR: no SPEF written"
  exit 2
}
puts "estimate: [file size $::env(ESTIMATE_SPEF)] bytes in $::env(ESTIMATE_SPEF)"
