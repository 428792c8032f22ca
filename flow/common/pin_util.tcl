# ============================================================================
# pin_util.tcl - port queries for the pin scripts
# ============================================================================

# Port names that match any of the patterns, buses in bit order.
proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# Gives each group of ports its own stretch of one edge, from low to high,
# in proportion to its number of pins. Every stretch is at least 1.2 um
# long, so that a small group still holds slots beside a strap row that
# the pin placer must leave out.
proc spread_groups { edge low high groups } {
  set least 1.2
  set counts {}
  set total 0
  foreach group $groups {
    set count [llength [port_names $group]]
    lappend counts $count
    incr total $count
  }

  set free [expr {($high - $low) - $least * [llength $groups]}]
  set start $low
  foreach group $groups count $counts {
    set end [expr {$start + $least + $free * double($count) / $total}]
    set_io_pin_constraint -region $edge:[format %.3f $start]-[format %.3f $end] \
      -pin_names [port_names $group]
    set start $end
  }
}
