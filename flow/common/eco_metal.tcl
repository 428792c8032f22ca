# ============================================================================
# eco_metal.tcl - spare gates rewired on a routed level
# ============================================================================

# ECO_EDITS_TCL holds eco_edits, as flow/common/eco_spares.py writes it:
# for each changed register the nets that carry its change and the input
# pins where the change may enter. A pin marked low takes the nearest spare
# group's tie net; otherwise the pin with the most setup slack takes the
# nearest unused spare XOR of its old net and the change.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(ECO_EDITS_TCL)

set block [ord::get_db_block]

proc report_slack { label } {
  puts [format "eco: %s worst setup %.2f ps (slow), worst hold %.2f ps (fast)" $label \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}

proc cell_list { block } {
  set cells {}
  foreach inst [$block getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
                     [$inst getPlacementStatus]]
  }
  return [lsort $cells]
}

proc find_net { block name } {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    error "eco: no net $name in the layout"
  }
  return $net
}

set cells_before [cell_list $block]
global_route -start_incremental

# --------------------------------------------------------------- rewiring
proc center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance { first second } {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {hypot($x1 - $x2, $y1 - $y2) / [[ord::get_db_block] getDefUnits]}]
}

proc driver_place { net fallback } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [center [$iterm getInst]]
    }
  }
  return $fallback
}

proc pin_slack { inst_name pin_name } {
  set pins [get_pins "[string map {[ \\[ ] \\]} $inst_name]/$pin_name"]
  if { [llength $pins] != 1 } {
    error "eco: no single timing pin $inst_name/$pin_name"
  }
  return [get_property [lindex $pins 0] slack_max]
}

set spares {}
set ties {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_\d+_XOR2x1$} [$inst getName]] } {
    lappend spares $inst
  } elseif { [regexp {^spare_\d+_tie$} [$inst getName]] } {
    lappend ties $inst
  }
}
set used [dict create]
set touched [dict create]
set index 0
# slacks for the choice come from the start's own extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_start.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_start.spef
}
report_slack "at the start, on extracted wires"

foreach edit $eco_edits {
  lassign $edit register_name carrier_names places

  # a tie to low where one serves, else the pin with the most slack
  set chosen {}
  foreach place $places {
    if { [lindex $place 3] == "low" } {
      set chosen $place
      break
    }
  }
  if { $chosen == {} } {
    set best_slack -1e30
    foreach place $places {
      set slack [pin_slack [lindex $place 1] [lindex $place 2]]
      puts [format "eco: %s may take the change at %s/%s, slack %.1f ps" $register_name \
        [lindex $place 1] [lindex $place 2] $slack]
      if { $slack > $best_slack } {
        set best_slack $slack
        set chosen $place
      }
    }
  }
  lassign $chosen net_name inst_name pin_name kind
  set inst [$block findInst $inst_name]
  set old_net [find_net $block $net_name]
  set iterm [$inst findITerm $pin_name]
  if { [$iterm getNet] != $old_net } {
    error "eco: $inst_name/$pin_name is not on $net_name"
  }
  set place [center $inst]

  if { $kind == "low" } {
    set best {}
    set best_distance 1e30
    foreach tie $ties {
      set tie_distance [distance [center $tie] $place]
      if { $tie_distance < $best_distance } {
        set best_distance $tie_distance
        set best $tie
      }
    }
    set low [[$best findITerm L] getNet]
    if { ![string match "spare_*_low" [$low getName]] } {
      error "eco: [$best getName] does not drive a spare group's low net"
    }
    $iterm disconnect
    $iterm connect $low
    dict set touched $net_name $old_net
    dict set touched [$low getName] $low
    puts [format "eco: spare %s %s/%s tied to %s (%.1f um), was %s" $register_name $inst_name $pin_name \
      [$low getName] $best_distance $net_name]
    continue
  }

  # the carrier whose driver is nearest the pin
  set carrier {}
  set best_distance 1e30
  foreach name $carrier_names {
    set net [find_net $block $name]
    set carrier_distance [distance [driver_place $net $place] $place]
    if { $carrier_distance < $best_distance } {
      set best_distance $carrier_distance
      set carrier $net
    }
  }
  set old_source [driver_place $old_net $place]
  set carrier_source [driver_place $carrier $place]
  set best {}
  set best_cost 1e30
  foreach spare $spares {
    if { [dict exists $used [$spare getName]] } {
      continue
    }
    set spare_place [center $spare]
    set cost [expr {[distance $spare_place $place] + [distance $spare_place $old_source] \
                    + [distance $spare_place $carrier_source]}]
    if { $cost < $best_cost } {
      set best_cost $cost
      set best $spare
    }
  }
  dict set used [$best getName] 1

  set input_a [$best findITerm A]
  set input_b [$best findITerm B]
  set output [$best findITerm Y]
  set low [$input_a getNet]
  if { $low == "NULL" || ![string match "spare_*_low" [$low getName]] || [$input_b getNet] != $low \
         || [$output getNet] != "NULL" } {
    error "eco: [$best getName] is not an unused spare"
  }
  set new_net [odb::dbNet_create $block "eco21_net_$index"]
  $best setDoNotTouch 0
  $iterm disconnect
  $iterm connect $new_net
  $input_a disconnect
  $input_a connect $old_net
  $input_b disconnect
  $input_b connect $carrier
  $output connect $new_net
  $best setDoNotTouch 1
  foreach net [list $old_net $carrier $low $new_net] {
    dict set touched [$net getName] $net
  }
  puts [format "eco: spare %s %s/%s = %s (%s, %s), %.1f um from the pin, %.1f um from %s's driver" \
    $register_name $inst_name $pin_name [$best getName] $net_name [$carrier getName] \
    [distance [center $best] $place] [distance [center $best] $carrier_source] [$carrier getName]]
  incr index
}

# The wires of every touched net are routed again in full, so that no stub
# of a removed pin is left.
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
set listing [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $listing [lsort [dict keys $touched]]
close $listing
global_route -end_incremental

# ---------------------------------------------------------------- routing
set drc_report $::env(REPORTS_DIR)/eco_metal_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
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
check_antennas -report_file $::env(REPORTS_DIR)/eco_metal_antennas.log

# ------------------------------------------------------------ base layers
# No cell may be added, removed, resized or moved, fill and ties included.
if { [cell_list $block] != $cells_before } {
  error "eco: the cells differ from the routed start"
}
puts "eco: [llength $cells_before] cells as in the routed start"

# ---------------------------------------------------------- routed timing
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_metal.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_metal.spef
}
report_slack "after routing, on extracted wires"

set d_pins {}
foreach edit $eco_edits {
  lappend d_pins [get_pins "[string map {[ \\[ ] \\]} [lindex $edit 0]]/D"]
}
report_checks -path_delay max -corner slow -to $d_pins -format end -group_path_count 10
report_checks -path_delay min -corner fast -to $d_pins -format end -group_path_count 10
report_checks -path_delay max -corner slow -to $d_pins -fields {slew cap fanout}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
