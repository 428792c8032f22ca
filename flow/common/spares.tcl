# ============================================================================
# spares.tcl - spare gate and flop groups for metal-only changes
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set group_count $::env(SPARE_GROUPS)
set group_cells {INVx2 BUFx2 NAND2x1 NOR2x1 AOI22x1 OAI21x1 XOR2x1 AO21x1 DFFHQNx1}
set tie_master  [$db findMaster TIELOx1_ASAP7_75t_L]

# ------------------------------------------------------------ free sites
# Candidate points on a 2 um grid of the core, 3 um clear of every macro and
# outside the placement blockages.
set core  [$block getCoreArea]
set pitch [ord::microns_to_dbu 2.0]
set clear [ord::microns_to_dbu 3.0]

set keepouts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] \
                           [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set points {}
for { set y [expr {[$core yMin] + $pitch}] } { $y < [$core yMax] - $pitch } { incr y $pitch } {
  for { set x [expr {[$core xMin] + $pitch}] } { $x < [$core xMax] - 4 * $pitch } { incr x $pitch } {
    set free 1
    foreach box $keepouts {
      lassign $box lx ly ux uy
      if { $x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy } {
        set free 0
        break
      }
    }
    if { $free } {
      lappend points [list $x $y]
    }
  }
}
if { [llength $points] < $group_count } {
  utl::error FLW 941 "spares: only [llength $points] free points for $group_count groups"
}

# ------------------------------------------------------- spread of groups
# Farthest-point choice: each group goes where it is farthest from the
# groups already chosen, which spreads them evenly over the free area.
set count [llength $points]
set chosen [list [expr {$count / 2}]]
set nearest {}
lassign [lindex $points [lindex $chosen 0]] cx cy
foreach point $points {
  lassign $point x y
  lappend nearest [expr {double($x - $cx) * ($x - $cx) + double($y - $cy) * ($y - $cy)}]
}
while { [llength $chosen] < $group_count } {
  set best 0
  set best_distance -1.0
  for { set index 0 } { $index < $count } { incr index } {
    if { [lindex $nearest $index] > $best_distance } {
      set best_distance [lindex $nearest $index]
      set best $index
    }
  }
  lappend chosen $best
  lassign [lindex $points $best] cx cy
  for { set index 0 } { $index < $count } { incr index } {
    lassign [lindex $points $index] x y
    set distance [expr {double($x - $cx) * ($x - $cx) + double($y - $cy) * ($y - $cy)}]
    if { $distance < [lindex $nearest $index] } {
      lset nearest $index $distance
    }
  }
}

# ----------------------------------------------------------------- groups
# Every input is tied low by the group's own tie cell and outputs stay open,
# except the flop's clock, which joins the level's clock so that the flop is
# clocked and timed in every mode like any other register. Gates are
# dont_touch so that repair leaves them alone; the flops are left free,
# because a dont_touch flop stops the clock tree builder.
set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set row_height [ord::microns_to_dbu 0.27]
set created 0
set group 0
foreach index $chosen {
  lassign [lindex $points $index] x y
  set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie"]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set low [odb::dbNet_create $block "spare_${group}_low"]
  [$tie findITerm L] connect $low
  $tie setDoNotTouch 1

  set offset 1
  foreach cell $group_cells {
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    set inst [odb::dbInst_create $block $master "spare_${group}_$cell"]
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] == "CLOCK" || [$mterm getName] == "CLK" } {
        [$inst findITerm [$mterm getName]] connect $clock_net
      } elseif { [$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == "INPUT" } {
        [$inst findITerm [$mterm getName]] connect $low
      }
    }
    $inst setLocation $x [expr {$y + ($offset % 3) * $row_height}]
    $inst setPlacementStatus PLACED
    # connections are made before dont_touch, which refuses them afterwards
    if { ![string match DFF* $cell] } {
      $inst setDoNotTouch 1
    }
    incr offset
    incr created
  }
  incr group
}

global_connect
puts "spares: $group groups, $created cells and $group tie cells from [llength $points] free points"
