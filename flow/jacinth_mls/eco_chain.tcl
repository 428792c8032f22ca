# ============================================================================
# eco_chain.tcl - slice clock delays set on the routed top
# ============================================================================

# Each slice's clock chain is chosen before routing from the placement's
# estimate (flow/common/clock_post.tcl), which holds for the chains' own
# wires but not for the top's own tree below its root net: that routes
# later than estimated, by an amount that depends on how the nets around
# the root are routed. So the chains stay as routed, and each slice takes 0
# to SLICE_CHAIN_ECO_MAX delay buffers in series just ahead of the buffer at
# its pin, where their wires are a few um long and the estimate holds. Each
# count is timed as the routed arrival at the slice's pin plus the delay
# that the count adds on the placement's estimate, and the count that
# brings the slice's registers closest to the top's own at both corners is
# routed. No net of the top's tree is routed again, and the chain's last
# net keeps its ends within a few um.
source $::env(SCRIPTS_DIR)/load.tcl

set constraints [open $::env(RESULTS_DIR)/eco_chain.sdc w]
puts $constraints "set ::clock_tree_built 1"
puts $constraints "source $::env(ECO_CLOCK_SDC)"
puts $constraints "set_propagated_clock \[all_clocks\]"
close $constraints
load_design 6_1_fill.odb eco_chain.sdc

set block [ord::get_db_block]
set scenes $::env(SLICE_INSERTION_SCENES)

# --------------------------------------------------------------- parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_chain.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_chain.spef
}

set insertion [dict create]
foreach scene $scenes file $::env(SLICE_INSERTION_FILES) {
  set channel [open $file]
  set fields [split [string trim [read $channel]]]
  close $channel
  if { [llength $fields] < 3 || ![string is double -strict [lindex $fields 2]] } {
    utl::error FLW 963 "unreadable insertion file $file"
  }
  dict set insertion $scene [lindex $fields 2]
}

# Rising arrival at a pin in each scene, midway between early and late.
proc scene_arrivals { pin } {
  set arrivals [dict create]
  foreach scene $::env(SLICE_INSERTION_SCENES) {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
    if { ![regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late] || ![string is double -strict $early] } {
      utl::error FLW 964 "no rising arrival at $pin in scene $scene"
    }
    dict set arrivals $scene [expr {($early + $late) / 2}]
  }
  return $arrivals
}

proc miss_text { misses } {
  return [join [lmap {scene miss} $misses {format "%s %+.1f" $scene $miss}] ", "]
}

proc worst_miss { misses } {
  return [tcl::mathfunc::max {*}[lmap miss [dict values $misses] {expr {abs($miss)}}]]
}

# ------------------------------------------------------------ routed chains
# The routed top's mean register arrival, and each slice's routed arrival
# at its chain's first buffer and at its pin.
set means [dict create]
foreach scene $scenes {
  dict set means $scene [mean_clock_arrival clk_core $scene]
}
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "mls_slice" } {
    lappend slices [$inst getName]
  }
}
set slices [lsort $slices]

set routed [dict create]
foreach slice $slices {
  dict set routed $slice [scene_arrivals $slice/clk]
}

# --------------------------------------------------------------- estimates
# From here on the design is timed on the placement's estimate, and only
# the delay that the added buffers bring to each slice's pin is read.
estimate_parasitics -placement

# The delay buffers ahead of the buffer at a slice's pin are taken out.
proc delay_clear { slice } {
  set block [ord::get_db_block]
  set input [[$block findInst slice_clock_$slice] findITerm A]
  set first [$block findInst slice_delay_${slice}_1]
  if { $first == "NULL" } {
    return
  }
  set feed [[$first findITerm A] getNet]
  set stage 1
  while { [set inst [$block findInst slice_delay_${slice}_$stage]] != "NULL" } {
    odb::dbInst_destroy $inst
    incr stage
  }
  set stage 1
  while { [set net [$block findNet slice_delay_net_${slice}_$stage]] != "NULL" } {
    odb::dbNet_destroy $net
    incr stage
  }
  $input connect $feed
}

# COUNT delay buffers in series on the net that feeds the buffer at the
# slice's pin, each set at that buffer's place for the legalizer to move.
proc delay_build { slice count } {
  set block [ord::get_db_block]
  delay_clear $slice
  set pin_buffer [$block findInst slice_clock_$slice]
  lassign [$pin_buffer getLocation] x y
  set input [$pin_buffer findITerm A]
  set from [$input getNet]
  set master [[ord::get_db] findMaster $::env(SLICE_DELAY_BUFFER)]
  if { $master == "NULL" } {
    utl::error FLW 965 "no master $::env(SLICE_DELAY_BUFFER)"
  }
  for { set stage 1 } { $stage <= $count } { incr stage } {
    set inst [odb::dbInst_create $block $master slice_delay_${slice}_$stage]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set to [odb::dbNet_create $block slice_delay_net_${slice}_$stage]
    $to setSigType CLOCK
    [$inst findITerm A] connect $from
    [$inst findITerm Y] connect $to
    set from $to
  }
  $input disconnect
  $input connect $from
}

remove_fillers
global_route -start_incremental

set changed {}
foreach slice [dict keys $routed] {
  if { [$block findInst slice_delay_${slice}_1] != "NULL" } {
    utl::error FLW 966 "$slice already has delay buffers"
  }
  set pin [dict get $routed $slice]
  set misses [dict create]
  foreach scene $scenes {
    dict set misses $scene [expr {[dict get $pin $scene] + [dict get $insertion $scene] - [dict get $means $scene]}]
  }
  puts [format "eco chain: %s routed, block mean against the top's: %s" $slice [miss_text $misses]]
  set base [scene_arrivals $slice/clk]

  set best 0
  set best_misses $misses
  for { set count 1 } { $count <= $::env(SLICE_CHAIN_ECO_MAX) } { incr count } {
    delay_build $slice $count
    estimate_parasitics -placement
    set at_pin [scene_arrivals $slice/clk]
    set trial [dict create]
    foreach scene $scenes {
      dict set trial $scene [expr {[dict get $misses $scene] + [dict get $at_pin $scene] - [dict get $base $scene]}]
    }
    puts [format "eco chain: %s trial with %d delay buffers, block mean against the top's: %s" \
      $slice $count [miss_text $trial]]
    if { [worst_miss $trial] < [worst_miss $best_misses] - $::env(SLICE_CHAIN_ECO_GAIN_PS) } {
      set best $count
      set best_misses $trial
    }
  }
  delay_build $slice $best
  estimate_parasitics -placement
  if { $best > 0 } {
    lappend changed $slice
    set last [[[$block findInst slice_delay_${slice}_1] findITerm A] getNet]
    if { [$last getWire] != "NULL" } {
      odb::dbWire_destroy [$last getWire]
    }
  }
  puts [format "eco chain: %s takes %d delay buffers, block mean against the top's: %s" \
    $slice $best [miss_text $best_misses]]
}

# ------------------------------------------------------------------ routing
# The delay buffers are legalized with every other cell locked, and the
# nets that changed are routed again.
set locked {}
foreach inst [$block getInsts] {
  if { ![string match slice_delay_* [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_chain_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
puts "eco chain: [llength $changed] slices took delay buffers"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
