# ============================================================================
# scan_stitch.tcl - scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set ::lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set ::port_buffer_master [$db findMaster BUFx4_ASAP7_75t_L]

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    [$inst findITerm $pin] connect $net
  }
  return $net
}

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_root { net } {
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return [$net getName]
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG*    { set net [[$inst findITerm CLK] getNet] }
      BUF*    -
      INV*    { set net [[$inst findITerm A] getNet] }
      default { return [$net getName] }
    }
  }
  return unclocked
}

# A DLLx1 lockup latch, open while its clock is low, after a chain's last
# flop of one clock, so that the next stage can shift on the same edge.
proc lockup { name data_net clock_net near } {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block $::lockup_master $name]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect $clock_net
  lassign [center $near] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  set out_net [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $out_net
  return $out_net
}

# ----------------------------------------------------------- scan flops
set flops {}
set domains [dict create]
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    lassign [center $inst] x y
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    lappend flops [list $inst $x $y $domain]
    dict incr domains $domain
  }
}
set total [llength $flops]
if { $total < $chain_count } {
  utl::error FLW 921 "only $total scan flops for $chain_count chains"
}

# The clock of most flops leads each chain, and the partitions run on it.
set main_domain [lindex [lsort -stride 2 -index 1 -integer -decreasing $domains] 0]

# ------------------------------------------------------------- ordering
# The flops are cut into one strip per chain, of equal count: vertical
# strips in a partition, whose scan pins are spread along its south edge,
# and horizontal bands at the top, whose chain k runs on into the slice of
# band k / 2. Each strip is walked in bands of eight rows taken alternately
# east and west. At the top the other clocks' flops come first and the main
# clock's last, so that every chain ends on the clock that times the scan
# outputs; a chain that ended on a clk_fabric flop would carry that clock's
# data to a port timed by clk_core.
set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set strip_axis [expr {$::env(SCAN_STRIPS) == "vertical" ? 1 : 2}]
set ordered [lsort -integer -index $strip_axis $flops]

proc serpentine { members band north } {
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $member]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 [expr {$north ? "-increasing" : "-decreasing"}] $keyed]
  set result {}
  foreach entry $keyed {
    lappend result [lindex $entry 2]
  }
  return $result
}

# Flops behind one clock gate are kept together, at the place of the first
# of them in the walk. A link between two flops of one gate has no skew,
# whereas a link into a gated flop from a flop on another branch met the
# gate's insertion delay and needed hold buffers (about 2,800 on the top's
# crossbar queues alone).
proc gated_groups { members } {
  set first [dict create]
  set keyed {}
  set index 0
  foreach member $members {
    set net [[[lindex $member 0] findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if { $driver != "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] } {
      set group [$net getName]
    } else {
      set group "#$index"
    }
    if { ![dict exists $first $group] } {
      dict set first $group $index
    }
    lappend keyed [list [dict get $first $group] $index $member]
    incr index
  }
  set result {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend result [lindex $entry 2]
  }
  return $result
}

set chains {}
for { set index 0 } { $index < $chain_count } { incr index } {
  set first [expr {($index * $total) / $chain_count}]
  set last  [expr {(($index + 1) * $total) / $chain_count - 1}]
  set strip [lrange $ordered $first $last]
  if { $::env(SCAN_STRIPS) == "vertical" } {
    # North on the west half and back south on the east half.
    set strip [lsort -integer -index 1 $strip]
    set half  [expr {[llength $strip] / 2}]
    set chain [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $band 1] \
                      [serpentine [lrange $strip $half end] $band 0]]
  } else {
    set chain {}
    foreach domain [lsort [dict keys $domains]] {
      if { $domain != $main_domain } {
        set chain [concat $chain [serpentine [lsearch -all -inline -index 3 -exact $strip $domain] $band 1]]
      }
    }
    set chain [concat $chain [serpentine [lsearch -all -inline -index 3 -exact $strip $main_domain] $band 1]]
  }
  lappend chains [gated_groups $chain]
}

# ------------------------------------------------------------- stitching
# SI takes the previous flop's QN, so the shifted data inverts at every
# stage; the report gives each chain's parity for the patterns. Where the
# RTL ties a scan output low, as in a partition, the chain runs from its
# scan_in port to a lockup latch on that scan_out port. Where the scan_out
# port already carries the partitions' chains, as at the top, the flops go
# behind the partitions, ahead of the port's buffer, so that the lockup at
# each partition output feeds a flop close by.
set report {}
for { set index 0 } { $index < $chain_count } { incr index } {
  set chain [lindex $chains $index]
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set port_net [$scan_out getNet]
  set driver "NULL"
  if { $port_net != "NULL" } {
    set driver [$port_net getFirstOutput]
  }
  set tied [expr {$driver == "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]}]

  if { $tied } {
    set previous_net [$scan_in getNet]
    if { $previous_net == "NULL" } {
      set previous_net [odb::dbNet_create $block "scan_in_$index"]
      $scan_in connect $previous_net
    }
    set sinks {}
  } else {
    set port_buffer [$driver getInst]
    if { [string match BUF* [[$port_buffer getMaster] getName]] } {
      set sinks [list [$port_buffer findITerm A]]
      set previous_net [[lindex $sinks 0] getNet]
      [lindex $sinks 0] disconnect
      # Repair buffers that placement put between the partition and the
      # port buffer would drag the new flops toward the port; they go.
      while { [set upstream [$previous_net getFirstOutput]] != "NULL"
              && [string match BUF* [[[$upstream getInst] getMaster] getName]] } {
        set buffer [$upstream getInst]
        set input_net [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $previous_net
        set previous_net $input_net
      }
    } else {
      set sinks [list $scan_out]
      set previous_net $port_net
      $scan_out disconnect
    }
  }

  set lockups 0
  set previous_domain [lindex $chain 0 3]
  set previous_inst   [lindex $chain 0 0]
  foreach member $chain {
    lassign $member inst x y domain
    if { $domain != $previous_domain } {
      set previous_net [lockup "scan_lockup_${index}_$lockups" $previous_net \
        [[$previous_inst findITerm CLK] getNet] $previous_inst]
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [pin_net $inst QN]
    set previous_domain $domain
    set previous_inst $inst
  }

  if { [regexp {sync_stage1} [$previous_inst getName]] } {
    utl::error FLW 922 "chain $index ends on a synchronizer's first stage"
  }

  if { $tied } {
    set out_net [lockup "scan_lockup_$index" $previous_net [[$previous_inst findITerm CLK] getNet] $previous_inst]
    incr lockups
    if { $port_net != "NULL" } {
      $scan_out disconnect
      if { $driver != "NULL" && [llength [$port_net getITerms]] == 1 } {
        odb::dbInst_destroy [$driver getInst]
      }
      if { [llength [$port_net getITerms]] == 0 } {
        odb::dbNet_destroy $port_net
      }
    }
    # The latch drives the port through a buffer of its own at the pin, as
    # every other switching port does.
    set buffer [odb::dbInst_create $block $::port_buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $out_net
    set port_out_net [odb::dbNet_create $block "scan_out_buffer_${index}_y"]
    [$buffer findITerm Y] connect $port_out_net
    $scan_out connect $port_out_net
    lassign [$scan_out getFirstPinLocation] found pin_x pin_y
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
  } else {
    foreach sink $sinks {
      $sink connect $previous_net
    }
  }

  set length [llength $chain]
  lappend report [format "chain %d  flops %5d  lockups %d  inverting %-3s  first %s  last %s" $index $length \
    $lockups [expr {$length % 2 ? "yes" : "no"}] [[lindex $chain 0 0] getName] [$previous_inst getName]]
}

puts "scan stitch: $total flops in $chain_count chains, clocks: $domains"
foreach line $report {
  puts "scan stitch: $line"
}

# ------------------------------------------------------------ scan enable
# scan_en reaches every scan flop, clock gate and partition. Buffers that
# placement put on it are taken out, and a tree of buffers, each at the
# centre of a tile of the die, is built anew: leaves of about 48 pins, four
# trunks and a root at the port. This keeps its slew within the shift clock
# and gives hold repair a tree to work on.
proc flatten_net { net } {
  set loads {}
  set removed {}
  set pending [list [list $net 0]]
  while { [llength $pending] } {
    lassign [lindex $pending 0] current inverted
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV|HB)} $master -> kind] } {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$inverted ^ ($kind == "INV")}]]
        lappend removed $inst
      } elseif { $inverted } {
        utl::error FLW 923 "scan_en reaches [$inst getName] inverted"
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach inst $removed {
    set out_net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if { $out_net != "NULL" } {
      odb::dbNet_destroy $out_net
    }
  }
  foreach iterm $loads {
    $iterm connect $net
  }
  return [llength $removed]
}

proc enable_tree { net cell tiles_x tiles_y name } {
  lassign [ord::get_die_area] die_lx die_ly die_ux die_uy
  set tile_w [expr {($die_ux - $die_lx) / $tiles_x}]
  set tile_h [expr {($die_uy - $die_ly) / $tiles_y}]
  set tiles [dict create]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [center [$iterm getInst]] x y
    set column [expr {min($tiles_x - 1, int(([ord::dbu_to_microns $x] - $die_lx) / $tile_w))}]
    set row    [expr {min($tiles_y - 1, int(([ord::dbu_to_microns $y] - $die_ly) / $tile_h))}]
    dict lappend tiles "$column $row" [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  dict for {tile pins} $tiles {
    lassign $tile column row
    set location [list [expr {$die_lx + ($column + 0.5) * $tile_w}] [expr {$die_ly + ($row + 0.5) * $tile_h}]]
    insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
      -buffer_name $name -net_name $name
  }
  return [dict size $tiles]
}

set enable_net [[$block findBTerm scan_en] getNet]
set removed [flatten_net $enable_net]
set loads [llength [$enable_net getITerms]]
set leaf_tiles [expr {int(ceil(sqrt($loads / 48.0)))}]
set leaves [enable_tree $enable_net BUFx4_ASAP7_75t_L $leaf_tiles $leaf_tiles scan_en_leaf]
set trunks [enable_tree $enable_net BUFx8_ASAP7_75t_L 2 2 scan_en_trunk]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets [$enable_net getName]] \
  -buffer_name scan_en_root -net_name scan_en_root

global_connect
puts "scan stitch: scan_en drives $loads pins through $leaves leaves, $trunks trunks and a root ($removed buffers removed)"
