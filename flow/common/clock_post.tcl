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

# Rising arrival at a pin in each scene, midway between early and late.
proc scene_arrivals { pin_name } {
  set arrivals [dict create]
  foreach scene $::env(SLICE_INSERTION_SCENES) {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin_name]]
    if { ![regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late] || ![string is double -strict $early] } {
      utl::error FLW 947 "no rising arrival at $pin_name in scene $scene"
    }
    dict set arrivals $scene [expr {($early + $late) / 2}]
  }
  return $arrivals
}

# Location of a net's driver, an instance or the level's port.
proc driver_location { net } {
  set driver [$net getFirstOutput]
  if { $driver != "NULL" } {
    return [[$driver getInst] getLocation]
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain of buffers from a tree net to the input of a block's clock
# buffer, the first at the net's driver, so that the tree net carries no
# long wire, and the others spaced evenly towards the block's pin. With no
# buffers the net drives the clock buffer.
proc slice_chain { net length input tag } {
  set block [ord::get_db_block]
  lassign [driver_location $net] from_x from_y
  lassign [[$input getInst] getLocation] to_x to_y
  set master [[ord::get_db] findMaster $::env(SLICE_CHAIN_BUFFER)]
  set chain {}
  set from $net
  for { set stage 0 } { $stage < $length } { incr stage } {
    set inst [odb::dbInst_create $block $master slice_chain_${tag}_$stage]
    $inst setLocation [expr {round($from_x + ($to_x - $from_x) * $stage / double($length))}] \
                      [expr {round($from_y + ($to_y - $from_y) * $stage / double($length))}]
    $inst setPlacementStatus PLACED
    set to [odb::dbNet_create $block slice_chain_net_${tag}_$stage]
    $to setSigType CLOCK
    [$inst findITerm A] connect $from
    [$inst findITerm Y] connect $to
    lappend chain $inst $to
    set from $to
  }
  $input disconnect
  $input connect $from
  return $chain
}

proc slice_chain_remove { chain input } {
  $input disconnect
  foreach {inst net} $chain {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# The clock whose port drives a net.
proc net_clock { net } {
  foreach bterm [$net getBTerms] {
    foreach candidate [all_clocks] {
      if { [$bterm getName] in [lmap source [get_property $candidate sources] {get_full_name $source}] } {
        return [get_name $candidate]
      }
    }
  }
  utl::error FLW 942 "no clock port drives [$net getName]"
}

# A hardened block brings its own tree, whose mean register arrival from
# its clock pin was measured on the routed block at each corner, driven as
# here. Its clock pin is driven by a buffer of its own beside the pin, since
# a tree net hung straight on the pin reached it over up to 130 um of wire,
# with a 220 ps slew at SS, which both slowed the block's own tree and
# loaded the top's. The buffer's input takes the net of the register tree
# that brings the block's registers closest to the top's own registers'
# mean arrival, judged by the larger miss of the slow and the fast corner.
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
if { [llength $block_pins] } {
  set insertion [dict create]
  foreach scene $::env(SLICE_INSERTION_SCENES) file $::env(SLICE_INSERTION_FILES) {
    set channel [open $file]
    set fields [split [string trim [read $channel]]]
    close $channel
    if { [llength $fields] < 3 || ![string is double -strict [lindex $fields 2]] } {
      utl::error FLW 948 "unreadable insertion file $file"
    }
    dict set insertion $scene [lindex $fields 2]
  }
  # Each slice's clock buffer stands 1 um outside its pin, and the
  # legalizer moves it onto the nearest free site.
  set buffer_master [[ord::get_db] findMaster $::env(SLICE_CLOCK_BUFFER)]
  foreach held $block_pins {
    lassign $held inst_name pin_name net_name master_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set buffer [odb::dbInst_create $block $buffer_master slice_clock_$inst_name]
    $buffer setLocation [expr {$pin_x + [ord::microns_to_dbu 1.0]}] $pin_y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block slice_clock_net_$inst_name]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $iterm connect $output
  }

  # No slice can be clocked earlier than through the shortest chain from
  # the clock port that keeps the slew. Where that is still later than the
  # top's own registers, the top's tree is delayed at its root by BUFx4s
  # until every slice can meet it with SLICE_ROOT_MARGIN_PS in hand. The
  # slices then branch off at the port, ahead of that delay.
  set root_delay 0.0
  foreach held $block_pins {
    lassign $held inst_name pin_name net_name master_name
    set root [$block findNet $net_name]
    set clock [net_clock $root]
    set input [[$block findInst slice_clock_$inst_name] findITerm A]
    set earliest ""
    for { set length 0 } { $length <= $::env(SLICE_CHAIN_MAX) } { incr length } {
      set chain [slice_chain $root $length $input $inst_name]
      estimate_parasitics -placement
      set slew [get_property [get_pins slice_clock_$inst_name/A] slew_max]
      set at_pin [scene_arrivals $inst_name/$pin_name]
      slice_chain_remove $chain $input
      if { $slew > $::env(MACRO_GATE_SLEW_PS) } {
        continue
      }
      set scene [lindex $::env(SLICE_INSERTION_SCENES) 0]
      set miss [expr {[dict get $at_pin $scene] + [dict get $insertion $scene] - [mean_clock_arrival $clock $scene]}]
      if { $earliest == "" || $miss < $earliest } {
        set earliest $miss
      }
    }
    if { $earliest == "" } {
      utl::error FLW 950 "no chain from $net_name reaches $inst_name/$pin_name within $::env(MACRO_GATE_SLEW_PS) ps of slew"
    }
    puts [format "clock post: %s/%s earliest from the port %+.1f ps against the top's registers at %s" \
      $inst_name $pin_name $earliest [lindex $::env(SLICE_INSERTION_SCENES) 0]]
    set root_delay [expr {max($root_delay, $earliest + $::env(SLICE_ROOT_MARGIN_PS))}]
  }
  if { $root_delay > 0 } {
    set scene [lindex $::env(SLICE_INSERTION_SCENES) 0]
    set start [mean_clock_arrival $clock $scene]
    set added 0
    while { [mean_clock_arrival $clock $scene] - $start < $root_delay && $added < 40 } {
      set port_net [$block findNet $net_name]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$port_net getName]] \
        -buffer_name clock_root_delay -net_name clock_root_delay
      estimate_parasitics -placement
      incr added
    }
    puts [format "clock post: %s root delayed by %d buffers, %.1f ps at %s for %.1f ps asked" $clock $added \
      [expr {[mean_clock_arrival $clock $scene] - $start}] $scene $root_delay]
  }

  foreach held $block_pins {
    lassign $held inst_name pin_name net_name master_name
    set root [$block findNet $net_name]
    set clock [net_clock $root]
    set means [dict create]
    foreach scene $::env(SLICE_INSERTION_SCENES) {
      dict set means $scene [mean_clock_arrival $clock $scene]
    }

    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set buffer [$block findInst slice_clock_$inst_name]
    set input [$buffer findITerm A]
    set input_pin [$buffer getName]/A

    # The buffer's own delay, with its input on the nearest leaf
    set nearest "NULL"
    foreach leaf [register_leaf_nets $root] {
      lassign $leaf net x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if { $nearest == "NULL" || $distance < $nearest_distance } {
        set nearest $net
        set nearest_distance $distance
      }
    }
    $input connect $nearest
    estimate_parasitics -placement
    set at_input [scene_arrivals $input_pin]
    set at_pin [scene_arrivals $inst_name/$pin_name]
    set targets [dict create]
    foreach scene $::env(SLICE_INSERTION_SCENES) {
      dict set targets $scene [expr {[dict get $means $scene] - [dict get $insertion $scene] \
                                     - ([dict get $at_pin $scene] - [dict get $at_input $scene])}]
    }

    # Delay can only be added, so the candidates are the latest nets that
    # reach the buffer's input ahead of its target at both corners, the
    # clock port's own among them, each with a chain of 0 to SLICE_CHAIN_MAX
    # buffers. The chain's buffers scale with the corner as the trees' own
    # do, where the long wire to the pin does not.
    set ranked {}
    foreach candidate [tree_nets $root] {
      lassign $candidate net inverted
      set driver [$net getFirstOutput]
      if { $inverted || [string match slice_* [$net getName]] } {
        continue
      }
      if { $driver == "NULL" } {
        set arrivals [dict create]
        foreach scene $::env(SLICE_INSERTION_SCENES) {
          dict set arrivals $scene 0.0
        }
      } else {
        set arrivals [scene_arrivals [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      }
      set early 1
      foreach scene $::env(SLICE_INSERTION_SCENES) {
        if { [dict get $arrivals $scene] > [dict get $targets $scene] } {
          set early 0
        }
      }
      if { $early } {
        lappend ranked [list [dict get $arrivals [lindex $::env(SLICE_INSERTION_SCENES) 0]] $net]
      }
    }

    set best "NULL"
    foreach candidate [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$::env(SLICE_CLOCK_TRIALS) - 1}]] {
      set net [lindex $candidate 1]
      for { set length 0 } { $length <= $::env(SLICE_CHAIN_MAX) } { incr length } {
        set chain [slice_chain $net $length $input $inst_name]
        estimate_parasitics -placement
        set slew [get_property [get_pins $input_pin] slew_max]
        set at_pin [scene_arrivals $inst_name/$pin_name]
        set miss 0
        set misses {}
        foreach scene $::env(SLICE_INSERTION_SCENES) {
          set scene_miss [expr {[dict get $at_pin $scene] + [dict get $insertion $scene] - [dict get $means $scene]}]
          lappend misses [format "%s %+.1f" $scene $scene_miss]
          set miss [expr {max($miss, abs($scene_miss))}]
        }
        puts [format "clock post: %s/%s trial on %s and %d buffers, slew %.1f ps, block mean against the top's: %s" \
          $inst_name $pin_name [$net getName] $length $slew [join $misses ", "]]
        slice_chain_remove $chain $input
        if { $slew <= $::env(MACRO_GATE_SLEW_PS) && ($best == "NULL" || $miss < $best_miss) } {
          set best $net
          set best_length $length
          set best_miss $miss
          set best_misses $misses
        }
      }
    }
    if { $best == "NULL" } {
      utl::error FLW 949 "no net of $net_name drives the buffer of $inst_name/$pin_name within $::env(MACRO_GATE_SLEW_PS) ps of slew"
    }
    slice_chain $best $best_length $input $inst_name
    estimate_parasitics -placement
    puts [format "clock post: %s/%s through %s on %s and %d buffers, block mean against the top's: %s" \
      $inst_name $pin_name [$buffer getName] [$best getName] $best_length [join $best_misses ", "]]
  }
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
