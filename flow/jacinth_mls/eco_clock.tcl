# ============================================================================
# eco_clock.tcl - slice clock chains trimmed on the routed top
# ============================================================================

# After the chain ECO has set delay buffers ahead of each slice's pin
# (flow/jacinth_mls/eco_chain.tcl), this stage times the routed top with
# extracted parasitics at both corners, resizes the buffers of each slice's
# chain to the sizes that bring the slice's mean register arrival closest
# to the top's own registers' at both corners, and routes the touched nets
# again.
source $::env(SCRIPTS_DIR)/load.tcl

set constraints [open $::env(RESULTS_DIR)/eco_clock.sdc w]
puts $constraints "set ::clock_tree_built 1"
puts $constraints "source $::env(ECO_CLOCK_SDC)"
puts $constraints "set_propagated_clock \[all_clocks\]"
close $constraints
load_design 6_1_fill.odb eco_clock.sdc

set block [ord::get_db_block]

# --------------------------------------------------------------- parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_clock.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_clock.spef
}

# ---------------------------------------------------------------- arrivals
set ::insertion [dict create]
foreach scene $::env(SLICE_INSERTION_SCENES) file $::env(SLICE_INSERTION_FILES) {
  set channel [open $file]
  set fields [split [string trim [read $channel]]]
  close $channel
  if { [llength $fields] < 3 || ![string is double -strict [lindex $fields 2]] } {
    utl::error FLW 953 "unreadable insertion file $file"
  }
  dict set ::insertion $scene [lindex $fields 2]
}

# A chain buffer loads the tree net that it hangs on, so the top's own
# mean is taken again after each resize.
set ::means [dict create]
foreach scene $::env(SLICE_INSERTION_SCENES) {
  dict set ::means $scene [mean_clock_arrival clk_core $scene]
}

# Each scene's miss of a slice, its registers' mean against the top's own.
proc slice_misses { pin } {
  set misses [dict create]
  foreach scene $::env(SLICE_INSERTION_SCENES) {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
    if { ![regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late] || ![string is double -strict $early] } {
      utl::error FLW 954 "no rising arrival at $pin in scene $scene"
    }
    dict set misses $scene [expr {($early + $late) / 2 + [dict get $::insertion $scene] - [dict get $::means $scene]}]
  }
  return $misses
}

proc worst_miss { misses } {
  return [tcl::mathfunc::max {*}[lmap miss [dict values $misses] {expr {abs($miss)}}]]
}

proc miss_text { misses } {
  return [join [lmap {scene miss} $misses {format "%s %+.1f" $scene $miss}] ", "]
}

# ------------------------------------------------------------------ resizes
# Every size of every buffer of the chain after its first, of the delay
# buffers and of the buffer at the slice's pin is tried in the timer, on the
# routed parasitics. The chain's first buffer keeps its size, so that the
# tree net that it hangs on is not routed again. The best single resize is
# kept if it beats the chain as it stands, and the search repeats up to
# SLICE_ECO_ROUNDS times, since one resize moves a slice by some 15 ps at
# most.
remove_fillers
global_route -start_incremental

set touched {}
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "mls_slice" } {
    lappend slices [$inst getName]
  }
}
foreach slice [lsort $slices] {
  set chain {}
  foreach inst [$block getInsts] {
    if { ([string match slice_chain_${slice}_* [$inst getName]] && [$inst getName] != "slice_chain_${slice}_0") \
         || [string match slice_delay_${slice}_* [$inst getName]] || [$inst getName] == "slice_clock_$slice" } {
      lappend chain $inst
    }
  }
  set routed [slice_misses $slice/clk]
  set best_miss [worst_miss $routed]
  set misses $routed
  set changes {}
  for { set round 0 } { $round < $::env(SLICE_ECO_ROUNDS) } { incr round } {
    set best {}
    foreach inst $chain {
      set original [$inst getMaster]
      foreach name $::env(SLICE_ECO_BUFFERS) {
        set master [[ord::get_db] findMaster $name]
        if { $master == "NULL" } {
          utl::error FLW 955 "no master $name"
        }
        if { $master == $original } {
          continue
        }
        $inst swapMaster $master
        set trial [slice_misses $slice/clk]
        if { [worst_miss $trial] < $best_miss - 0.05 } {
          set best_miss [worst_miss $trial]
          set best [list $inst $master $trial]
        }
      }
      $inst swapMaster $original
    }
    if { ![llength $best] } {
      break
    }
    lassign $best inst master misses
    $inst swapMaster $master
    foreach scene $::env(SLICE_INSERTION_SCENES) {
      dict set ::means $scene [mean_clock_arrival clk_core $scene]
    }
    set misses [slice_misses $slice/clk]
    set best_miss [worst_miss $misses]
    if { $inst ni $touched } {
      lappend touched $inst
    }
    lappend changes "[$inst getName] to [$master getName]"
  }
  if { [llength $changes] } {
    puts [format "eco clock: %s %s, block mean against the top's: %s (routed %s)" $slice [join $changes ", "] \
      [miss_text $misses] [miss_text $routed]]
  } else {
    puts [format "eco clock: %s kept, block mean against the top's: %s" $slice [miss_text $routed]]
  }
}

# ------------------------------------------------------------------ routing
# A resized buffer whose new footprint overlaps a neighbour is moved by the
# legalizer, every other cell stays where it is.
set locked {}
foreach inst [$block getInsts] {
  if { $inst ni $touched && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_clock_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
puts "eco clock: [llength $touched] buffers resized"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
