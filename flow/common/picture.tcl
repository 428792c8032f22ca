# ============================================================================
# picture.tcl - layout picture of a routed level
# ============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# An ECO's picture shows its nets highlighted in a window around them, with
# the other signal wires left out.
set area {}
if { [info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) != "" } {
  set area [list -area $::env(PICTURE_AREA)]
}
set signals {}
if { [info exists ::env(PICTURE_NETS)] } {
  set signals [list -display_option {Nets/Signal false}]
  foreach name $::env(PICTURE_NETS) {
    if { [[ord::get_db_block] findNet $name] == "NULL" } {
      error "picture: no net $name"
    }
    select -type Net -name $name -highlight 0
  }
}

# Fill and supply wires hide the cells, so the picture shows placement,
# signal routing and the macros.
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$area {*}$signals \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} $::env(PICTURE_PNG)
exit
