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

# Places every signal port on the shape that its pin plan gives it (name,
# layer and rectangle in database units, one port a line) and locks it. The
# plans are read in turn. A port without a shape, or a shape without a
# port, stops the floorplan.
proc place_planned_pins { plans } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set planned {}
  foreach plan $plans {
    set channel [open $plan]
    while { [gets $channel line] >= 0 } {
      if { [string match "#*" $line] || [string trim $line] == "" } {
        continue
      }
      if { [llength $line] != 6 } {
        utl::error FLW 951 "unparsed line in $plan: $line"
      }
      lassign $line name layer_name x1 y1 x2 y2
      set bterm [$block findBTerm $name]
      set layer [$tech findLayer $layer_name]
      if { $bterm == "NULL" || $layer == "NULL" } {
        utl::error FLW 952 "$plan names $name on $layer_name, which the design or the technology lacks"
      }
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
      $bpin setPlacementStatus LOCKED
      dict set planned $name 1
    }
    close $channel
  }
  foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    if { $type != "POWER" && $type != "GROUND" && ![dict exists $planned [$bterm getName]] } {
      utl::error FLW 953 "port [$bterm getName] has no shape in $plans"
    }
  }
  puts "pins: [dict size $planned] ports placed from $plans"
}
