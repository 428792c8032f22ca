# ============================================================================
# eco_function.tcl - new register input cones on a routed level
# ============================================================================

# ECO_CONE_TCL holds the new cones, as flow/common/eco_cone.py writes them
# from the changed netlist.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ECO_CONE_TCL)

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc box_center { box } {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc report_slack { label } {
  puts [format "eco: %s worst setup %.2f ps (slow), worst hold %.2f ps (fast)" $label \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}

remove_fillers
global_route -start_incremental

# ------------------------------------------------------------- old cones
# Registers and macros bound a cone.
proc bounds_cone { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] == "CLOCK" } {
      return 1
    }
  }
  return 0
}

set target_pins [dict create]
set target_iterms [dict create]
set queue {}
foreach target $eco_targets {
  set inst [$block findInst [lindex $target 0]]
  if { $inst == "NULL" } {
    error "eco: no register [lindex $target 0] in the layout"
  }
  set iterm [$inst findITerm [lindex $target 1]]
  dict set target_pins [pin_name $iterm] $iterm
  dict set target_iterms [join [lrange $target 0 1] /] $iterm
  lappend queue [$iterm getNet]
}

set cone [dict create]
while { [llength $queue] > 0 } {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if { $net == "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isOutputSignal] || [dict exists $cone [$inst getName]] || [bounds_cone $inst] } {
      continue
    }
    dict set cone [$inst getName] $inst
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] } {
        lappend queue [$input getNet]
      }
    }
  }
}
set cone_size [dict size $cone]

# A cell stays as soon as one of its outputs reaches a pin outside the
# targets and the cells that are still to go, until no more change.
set changed 1
while { $changed } {
  set changed 0
  dict for {name inst} $cone {
    set keep 0
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      set net [$iterm getNet]
      if { [llength [$net getBTerms]] > 0 } {
        set keep 1
        break
      }
      foreach load [$net getITerms] {
        if { [$load isOutputSignal] } {
          continue
        }
        if { ![dict exists $cone [[$load getInst] getName]] && ![dict exists $target_pins [pin_name $load]] } {
          set keep 1
          break
        }
      }
      if { $keep } {
        break
      }
    }
    if { $keep } {
      dict unset cone $name
      set changed 1
    }
  }
}
puts "eco: [dict size $cone] of the $cone_size cells in the old cones feed only the targets"

# --------------------------------------------------------------- deletion
set old_nets [dict create]
foreach name [lsort [dict keys $cone]] {
  set inst [dict get $cone $name]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL" } {
      dict set old_nets [[$iterm getNet] getName] 1
    }
  }
  puts "eco: deleted $name [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
}
dict for {pin iterm} $target_pins {
  if { [$iterm getNet] != "NULL" } {
    dict set old_nets [[$iterm getNet] getName] 1
    $iterm disconnect
  }
}
set deleted_nets 0
foreach name [dict keys $old_nets] {
  set net [$block findNet $name]
  if { $net != "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    incr deleted_nets
  }
}
puts "eco: [dict size $cone] cells and $deleted_nets nets deleted"

# --------------------------------------------------------------- addition
set new_cells [dict create]
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if { $inst == "NULL" } {
    error "eco: cell $name exists already"
  }
  dict set new_cells $name $inst
  puts "eco: added $name $master_name"
}

proc cone_net { name } {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Each leaf is the net of a register or macro output, a port or a new tie
# cell, with the point where its driver stands.
set tie_count 0
proc leaf { kind first second } {
  global block db tie_count new_cells
  switch $kind {
    net {
      return [list [cone_net $first] {}]
    }
    register -
    macro {
      set inst [$block findInst $first]
      if { $inst == "NULL" } {
        error "eco: no $kind $first in the layout"
      }
      set iterm [$inst findITerm $second]
      if { [$iterm getNet] == "NULL" } {
        $iterm connect [cone_net "eco_net_$first/$second"]
      }
      return [list [$iterm getNet] [box_center [$iterm getBBox]]]
    }
    port {
      set bterm [$block findBTerm $first]
      if { $bterm == "NULL" } {
        error "eco: no port $first"
      }
      return [list [$bterm getNet] [box_center [$bterm getBBox]]]
    }
    tie {
      set cell_and_port [expr {$first ? $::env(TIEHI_CELL_AND_PORT) : $::env(TIELO_CELL_AND_PORT)}]
      set name eco_tie_[incr tie_count]
      set inst [odb::dbInst_create $block [$db findMaster [lindex $cell_and_port 0]] $name]
      dict set new_cells $name $inst
      puts "eco: added $name [lindex $cell_and_port 0]"
      set net [cone_net $name]
      [$inst findITerm [lindex $cell_and_port 1]] connect $net
      return [list $net {}]
    }
  }
  error "eco: leaf kind $kind"
}

# Pins of the new cells and the targets, each with its net and, for a
# leaf, the point of its driver.
set fixed_points [dict create]
foreach entry $eco_pins {
  lassign $entry cell pin kind first second
  lassign [leaf $kind $first $second] net point
  [[dict get $new_cells $cell] findITerm $pin] connect $net
  if { $point != {} } {
    dict lappend fixed_points $cell $point
  }
}
foreach entry $eco_targets {
  lassign $entry register pin kind first second
  lassign [leaf $kind $first $second] net point
  set iterm [dict get $target_iterms "$register/$pin"]
  $iterm connect $net
  if { $point != {} } {
    # The target is fed straight from a leaf.
    continue
  }
  foreach driver [$net getITerms] {
    if { [$driver isOutputSignal] } {
      dict lappend fixed_points [[$driver getInst] getName] [box_center [$iterm getBBox]]
    }
  }
}
dict for {name inst} $new_cells {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] == "NULL" } {
      error "eco: input [pin_name $iterm] has no net"
    }
  }
}

# -------------------------------------------------------------- placement
# Every new cell starts at the mean of the pins it connects: the drivers of
# its leaves, the targets it feeds and the other new cells on its nets,
# found by repeated averaging. Cells with no fixed pin start at the mean of
# all fixed pins.
set neighbours [dict create]
dict for {name inst} $new_cells {
  dict set neighbours $name {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [string match eco_* [$net getName]] == 0 } {
      continue
    }
    foreach other [$net getITerms] {
      set other_name [[$other getInst] getName]
      if { $other_name != $name && [dict exists $new_cells $other_name] } {
        dict lappend neighbours $name $other_name
      }
    }
  }
}

set sum_x 0.0
set sum_y 0.0
set count 0
dict for {name points} $fixed_points {
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
    incr count
  }
}
set mean [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
set position [dict create]
dict for {name inst} $new_cells {
  dict set position $name $mean
}

for {set round 0} {$round < 50} {incr round} {
  set next [dict create]
  dict for {name inst} $new_cells {
    set points {}
    if { [dict exists $fixed_points $name] } {
      set points [dict get $fixed_points $name]
    }
    foreach other [dict get $neighbours $name] {
      lappend points [dict get $position $other]
    }
    if { [llength $points] == 0 } {
      dict set next $name [dict get $position $name]
      continue
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set next $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  set position $next
}

set core [$block getCoreArea]
set start [dict create]
dict for {name inst} $new_cells {
  lassign [dict get $position $name] x y
  set master [$inst getMaster]
  set x [expr {int($x - [$master getWidth] / 2.0)}]
  set y [expr {int($y - [$master getHeight] / 2.0)}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set start $name [list $x $y]
}

# Released cells are held while the new ones take free sites. FIRM is the
# database's status for a DEF FIXED cell.
proc hold_cells { keep } {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && [dict exists $keep [$inst getName]] } {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  return $held
}

proc release_cells { held } {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

set released [dict create]
foreach inst [$block getInsts] {
  if { ![dict exists $new_cells [$inst getName]] } {
    dict set released [$inst getName] [$inst getLocation]
  }
}
set held [hold_cells $released]
detailed_placement
release_cells $held

set total 0.0
set largest 0.0
set largest_cell ""
dict for {name inst} $new_cells {
  lassign [dict get $start $name] x y
  lassign [$inst getLocation] legal_x legal_y
  set move [expr {(abs($legal_x - $x) + abs($legal_y - $y)) / double($dbu)}]
  set total [expr {$total + $move}]
  if { $move > $largest } {
    set largest $move
    set largest_cell $name
  }
}
set moved 0
dict for {name location} $released {
  if { [[$block findInst $name] getLocation] != $location } {
    incr moved
  }
}
puts [format "eco: %d new cells placed, mean move %.2f um, largest %.2f um (%s); %d released cells moved" \
  [dict size $new_cells] [expr {$total / [dict size $new_cells]}] $largest $largest_cell $moved]
check_placement -verbose
puts "eco: placement of the new cells is legal"

global_route -end_incremental
estimate_parasitics -global_routing
report_slack "before repair"

# ----------------------------------------------------------------- repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Hold is mended only where it misses. The released layout left scan links
# a few ps inside the flow's 10 ps margin, and mending those would rewire
# hundreds of released nets for nothing that the change asks. Repair also
# pads ends that meet hold by a hair unless the margin is just below zero.
set ::env(HOLD_SLACK_MARGIN) -0.001

global_route -start_incremental
repair_design_helper
repair_timing_helper

# Only the cells that repair added or resized are placed again.
set unchanged [dict create]
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    incr added
  } elseif { [dict get $before $name] != [[$inst getMaster] getName] } {
    incr resized
  } else {
    dict set unchanged $name 1
  }
}
set held [hold_cells $unchanged]
detailed_placement
release_cells $held
check_placement -verbose
puts "eco: repair added $added cells and resized $resized, and the placement is legal"

global_route -end_incremental
estimate_parasitics -global_routing
report_slack "after repair, on global routes"

# ---------------------------------------------------------------- routing
set drc_report $::env(REPORTS_DIR)/eco_function_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
if { [repair_antennas] } {
  detailed_route -output_drc $drc_report -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_function_antennas.log
if { ![design_is_routed] } {
  error "eco: the design has unrouted nets"
}

if { ![file exists $drc_report] } {
  error "eco: detailed route wrote no $drc_report"
}
set report [open $drc_report]
set violations [llength [regexp -all -inline -line {^\s*violation type} [read $report]]]
close $report
if { $violations == 0 && [file size $drc_report] > 0 } {
  error "eco: $drc_report holds no violation that could be read, yet is not empty"
}
puts "eco: detailed route ends with $violations violations"
if { $violations > 0 } {
  error "eco: detailed route left $violations violations"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts "eco: placement with the fillers is legal"

# ---------------------------------------------------------- routed timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_function.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_function.spef
}
report_slack "after routing, on extracted wires"

set target_d_pins {}
foreach target $eco_targets {
  lappend target_d_pins [get_pins [join [lrange $target 0 1] /]]
}
report_checks -path_delay max -corner slow -to $target_d_pins -format end -group_path_count 3
report_checks -path_delay min -corner fast -to $target_d_pins -format end -group_path_count 3

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
