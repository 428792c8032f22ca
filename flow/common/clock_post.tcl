# ============================================================================
# clock_post.tcl - macro clock pins, constraints and repair after the tree
# ============================================================================

set block [ord::get_db_block]

# Nets of the ungated register tree below a root net, with their driver's
# place: buffers and inverters are followed, clock gates are not, and a net
# counts once it drives a register's clock pin in the root's own polarity.
proc register_leaf_nets { root } {
  set leaves {}
  set pending [list [list $root 0]]
  while { [llength $pending] } {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV|CKINV|HB)} $master -> kind] } {
        set out [$inst findITerm Y]
        if { $out != "NULL" && [$out getNet] != "NULL" } {
          lappend pending [list [$out getNet] [expr {$inverted ^ ($kind == "INV" || $kind == "CKINV")}]]
        }
      } elseif { [regexp {^(SDF|DFF|DHL|DLL)} $master] && [[$iterm getMTerm] getName] == "CLK" } {
        set is_leaf 1
      }
    }
    if { $is_leaf && !$inverted && $net != $root } {
      lassign [[[$net getFirstOutput] getInst] getLocation] x y
      lappend leaves [list $net $x $y]
    }
  }
  return $leaves
}

# --------------------------------------------------------- SRAM clock pins
# Each SRAM takes the leaf net of the register tree nearest its clock pin,
# so that it is clocked with the registers that launch into it and capture
# its read data.
foreach held $::held_clock_pins {
  lassign $held inst_name pin_name net_name master_name
  if { ![string match fakeram* $master_name] } {
    continue
  }
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best "NULL"
  set best_distance 0
  foreach leaf [register_leaf_nets [$block findNet $net_name]] {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 941 "no register leaf of $net_name for $inst_name/$pin_name"
  }
  $iterm connect $best
  puts [format "clock post: %s/%s on leaf %s, %.1f um from its driver" $inst_name $pin_name \
    [$best getName] [ord::dbu_to_microns $best_distance]]
}

# ------------------------------------------------------ block clock pins
# A hardened block brings its own tree, whose insertion delay its slow
# timing view gives (max_clock_tree_path). Its clock pin takes the net of
# the register tree whose arrival, plus the wire to the pin, comes closest
# to the registers' mean arrival less that delay, so that the block's
# registers are clocked with the top's own.
proc block_insertion { master } {
  foreach lib $::env(SLOW_LIB_FILES) {
    if { [file tail $lib] == "${master}_ss.lib" } {
      set text [read [set channel [open $lib]]]
      close $channel
      if { [regexp {max_clock_tree_path;[^"]*"([0-9.]+)} $text -> delay] } {
        return $delay
      }
    }
  }
  utl::error FLW 942 "no slow timing view of $master"
}

# Mean late arrival at the clock pins of a clock's own registers.
proc mean_arrival { clock } {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock"] {
    if { ![get_property [get_property $pin instance] is_macro] } {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc tree_nets { root } {
  set nets [list [list $root 0]]
  set pending [list [list $root 0]]
  while { [llength $pending] } {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm getIoType] != "INPUT" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName] -> kind] } {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if { $out != "NULL" } {
        set parity [expr {$inverted ^ ($kind == "INV")}]
        lappend pending [list $out $parity]
        lappend nets [list $out $parity]
      }
    }
  }
  return $nets
}

set block_pins {}
foreach held $::held_clock_pins {
  if { ![string match fakeram* [lindex $held 3]] } {
    lappend block_pins $held
  }
}
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set wire_ps_per_um 0.15
foreach held $block_pins {
  lassign $held inst_name pin_name net_name master_name
  set root [$block findNet $net_name]
  set clock {}
  foreach bterm [$root getBTerms] {
    foreach candidate [all_clocks] {
      if { [$bterm getName] in [lmap source [get_property $candidate sources] {get_full_name $source}] } {
        set clock $candidate
      }
    }
  }
  set mean [mean_arrival $clock]
  set target [expr {$mean - [block_insertion $master_name]}]

  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best "NULL"
  foreach candidate [tree_nets $root] {
    lassign $candidate net inverted
    set driver [$net getFirstOutput]
    if { $inverted || $driver == "NULL" } {
      continue
    }
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    lassign [[$driver getInst] getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set arrival [expr {[get_property $driver_pin arrival_max_rise] + $wire_ps_per_um * $distance}]
    set miss [expr {abs($arrival - $target)}]
    if { $best == "NULL" || $miss < $best_miss } {
      set best $net
      set best_miss $miss
      set best_arrival $arrival
    }
  }
  $iterm connect $best
  puts [format "clock post: %s/%s on %s, arrival %.1f ps for a target of %.1f (register mean %.1f)" \
    $inst_name $pin_name [$best getName] $best_arrival $target $mean]
}

# ------------------------------------------------------- SRAM clock gates
# The clock gate of a macro takes a net of the register tree whose arrival,
# plus the wire to the gate and the gate's own delay, comes closest to the
# registers' mean arrival, so that the macro is still clocked with them.
# The delay from the gate's clock pin to the macro's is measured with the
# gate first on its nearest leaf. The gate is moved to the macro's clock
# pin, where the placer had left one 31 um away beside its enable logic,
# and it drives the 25 fF pin through a buffer set there, since the
# smallest gate alone gave a 370 ps slew at SS.
set gate_count 0
foreach held $::held_gate_pins {
  lassign $held gate_name pin_name net_name macro_master macro_name macro_pin
  set root [$block findNet $net_name]
  set gate [$block findInst $gate_name]
  set iterm [$gate findITerm $pin_name]

  lassign [[[$block findInst $macro_name] findITerm $macro_pin] getAvgXY] found macro_x macro_y
  $gate setLocation $macro_x $macro_y
  set gated [[$gate findITerm GCLK] getNet]
  insert_buffer -buffer_cell $::env(MACRO_CLOCK_BUFFER) -net [sta::find_net [$gated getName]] \
    -location [list [ord::dbu_to_microns $macro_x] [ord::dbu_to_microns $macro_y]] \
    -buffer_name macro_clock_$gate_count -net_name macro_clock_$gate_count
  incr gate_count

  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest "NULL"
  foreach leaf [register_leaf_nets $root] {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if { $nearest == "NULL" || $distance < $nearest_distance } {
      set nearest $net
      set nearest_distance $distance
    }
  }
  if { $nearest == "NULL" } {
    utl::error FLW 944 "no register leaf of $net_name for $gate_name/$pin_name"
  }
  $iterm connect $nearest
  estimate_parasitics -placement
  set clock {}
  foreach bterm [$root getBTerms] {
    foreach candidate [all_clocks] {
      if { [$bterm getName] in [lmap source [get_property $candidate sources] {get_full_name $source}] } {
        set clock $candidate
      }
    }
  }
  if { $clock == "" } {
    utl::error FLW 945 "no clock port on $net_name for $gate_name/$pin_name"
  }
  set gate_delay [expr {[get_property [sta::find_pin $macro_name/$macro_pin] arrival_max_rise] \
                        - [get_property [sta::find_pin $gate_name/$pin_name] arrival_max_rise]}]
  set mean [mean_arrival $clock]
  set target [expr {$mean - $gate_delay}]

  set candidates {}
  foreach candidate [tree_nets $root] {
    lassign $candidate net inverted
    set driver [$net getFirstOutput]
    if { $inverted || $driver == "NULL" } {
      continue
    }
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    lassign [[$driver getInst] getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set arrival [expr {[get_property $driver_pin arrival_max_rise] + $wire_ps_per_um * $distance}]
    lappend candidates [list [expr {abs($arrival - $target)}] $net $arrival]
  }

  # A net far up the tree can meet the target only with a long wire, whose
  # slew at the gate went to 356 ps at the top, so the nearest fit whose
  # slew stays within the tree's own bound is taken.
  set best "NULL"
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate miss net arrival
    $iterm disconnect
    $iterm connect $net
    estimate_parasitics -placement
    set slew [get_property [sta::find_pin $gate_name/$pin_name] slew_max]
    if { $slew <= $::env(MACRO_GATE_SLEW_PS) } {
      set best $net
      set best_arrival $arrival
      break
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 946 "no net of $net_name reaches $gate_name/$pin_name within $::env(MACRO_GATE_SLEW_PS) ps of slew"
  }
  puts [format "clock post: %s/%s (%s) on %s, arrival %.1f ps, slew %.1f ps and gate %.1f ps for a register mean of %.1f" \
    $gate_name $pin_name $macro_master [$best getName] $best_arrival $slew $gate_delay $mean]
}

# ------------------------------------------------------ scan clock balance
# In scan shift every clock that reaches scan flops runs from the one test
# clock, and the paths between such clocks are timed as synchronous. The
# root of each such clock that arrives earlier than the main clock (the one
# with most registers) gets a chain of BUFx4 at its port, until its
# registers' mean arrival comes within 10 ps of the main clock's.
set scan_clocks {}
set main_clock {}
set main_count 0
foreach clock [all_clocks] {
  set registers [all_registers -clock $clock -edge_triggered]
  if { ![llength [get_cells -quiet $registers -filter "ref_name =~ SDF*"]] } {
    continue
  }
  lappend scan_clocks $clock
  if { [llength $registers] > $main_count } {
    set main_clock $clock
    set main_count [llength $registers]
  }
}
foreach clock $scan_clocks {
  if { $clock == $main_clock } {
    continue
  }
  set name [get_name $clock]
  set port [lindex [get_property $clock sources] 0]
  set root [[$block findBTerm [get_full_name $port]] getNet]
  set added 0
  while { [mean_arrival $main_clock] - [mean_arrival $clock] > 10.0 && $added < 40 } {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$root getName]] \
      -buffer_name clock_balance_$name -net_name clock_balance_$name
    estimate_parasitics -placement
    incr added
  }
  puts [format "clock post: %s delayed by %d buffers, mean arrival %.1f ps against %.1f ps of %s" $name $added \
    [mean_arrival $clock] [mean_arrival $main_clock] [get_name $main_clock]]
}

# ------------------------------------------------------ clock port buffers
# A level that names CLOCK_PORTS gets one CLOCK_PORT_BUFFER at each of those
# ports, set in 1.5 um from the pin's edge, ahead of everything that the
# tree and the balance above hung on the port's net. The net that the
# parent level drives is then a stub, so the lumped pin capacitance of the
# level's timing views holds: with the tree's root 108 um from clk_core,
# the parent's driver met a resistive net, which a view cannot describe,
# and its clock arrived 5.5 ps later through the view than in the flat top
# at SS. Every register of a clock gains the same buffer, so the balance
# between the clocks stands. A buffer put on the port before the tree was
# moved and cloned by the tree builder, so it comes after.
if { [info exists ::env(CLOCK_PORTS)] && $::env(CLOCK_PORTS) != "" } {
  set die [$block getDieArea]
  set inset [ord::microns_to_dbu 1.5]
  foreach port $::env(CLOCK_PORTS) {
    set bterm [$block findBTerm $port]
    if { $bterm == "NULL" } {
      utl::error FLW 943 "clock port $port is not a port of [$block getName]"
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$die xMin] + $inset), [$die xMax] - $inset)}]
    set y [expr {min(max($y, [$die yMin] + $inset), [$die yMax] - $inset)}]
    set buffer [insert_buffer -buffer_cell $::env(CLOCK_PORT_BUFFER) -net [get_nets [[$bterm getNet] getName]] \
                  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                  -buffer_name clock_port_$port -net_name clock_port_$port]
    puts [format "clock post: %s drives %s at (%.2f, %.2f)" $port [get_full_name $buffer] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}

# ------------------------------------------------------------ constraints
# Port budgets now count from the mean register arrival of the finished
# tree.
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# ------------------------------------------------------------------ repair
repair_timing_helper

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
