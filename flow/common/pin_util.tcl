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
# in proportion to its number of pins.
proc spread_groups { edge low high groups } {
  set counts {}
  set total 0
  foreach group $groups {
    set count [llength [port_names $group]]
    lappend counts $count
    incr total $count
  }

  set start $low
  foreach group $groups count $counts {
    set end [expr {$start + ($high - $low) * double($count) / $total}]
    set_io_pin_constraint -region $edge:[format %.3f $start]-[format %.3f $end] \
      -pin_names [port_names $group]
    set start $end
  }
}
