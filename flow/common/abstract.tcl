# ============================================================================
# abstract.tcl - a level's LEF and one corner's timing view
# ============================================================================

# One corner a session, and constraints without driving cells, so that the
# view carries neither another corner's delays nor the clock port's driver.
# A hardened block inside the level comes in by its own view of the corner.
foreach lef $::env(LEVEL_LEFS) {
  read_lef $lef
}
set libs $::env(LEVEL_LIBS)
if { [info exists ::env(VIEW_BLOCK_LIBS)] } {
  lappend libs {*}$::env(VIEW_BLOCK_LIBS)
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(LEVEL_ODB)
set level [[ord::get_db_block] getName]

# ------------------------------------------------------------ constraints
# The routed level has its tree, so the budgets count from its registers'
# mean arrival, and the model carries the tree's latency from the clock pin.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ------------------------------------------------------------ parasitics
if { [info exists ::env(LEVEL_SPEF)] } {
  read_spef $::env(LEVEL_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# ------------------------------------------------------------------ views
# A test mode's view is named after the mode.
set corner [string tolower $::env(VIEW_CORNER)]
set name $level
if { [info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) != "func" } {
  set name ${level}_$::env(VIEW_MODE)
}

# ------------------------------------------------------ arcs from outputs
# Each input-to-sum arc of the adders is annotated with the envelope of its
# own delay and the way through the cell's carry output (CON to SN of FAx1
# and HAxp5), because the model writer follows no arc that starts at an
# output pin and would drop that way, which is up to 15 ps slower at SS on
# the 2.0 top. The annotated delays are the timer's own in ps, before
# derating.
proc arc_delays { from to } {
  with_output_to_variable text [list report_edges -from $from -to $to -digits 3]
  set delays [dict create]
  foreach line [split $text "\n"] {
    if { ![regexp {^\s*([v^]) -> ([v^]) (\S+):(\S+)} $line -> start end early late] } {
      continue
    }
    if { [dict exists $delays $start$end] } {
      lassign [dict get $delays $start$end] low high
      set early [expr { min($early, $low) }]
      set late  [expr { max($late, $high) }]
    }
    dict set delays $start$end [list $early $late]
  }
  return $delays
}

# The top's views take the annotation (VIEW_OUTPUT_ARCS=1). The slice's views
# are written without it, so that the top's layout, which reads them, stays
# release 2.0's; with it they differed by 0.0002 ps in one figure.
if { [info exists ::env(VIEW_OUTPUT_ARCS)] && $::env(VIEW_OUTPUT_ARCS) } {
  set multi_output {}
  foreach lib_cell [get_lib_cells */*] {
    if { [llength [get_lib_pins -of_objects $lib_cell -filter "direction == output"]] > 1 } {
      lappend multi_output [get_name $lib_cell]
    }
  }

  set entries {}
  set arcs 0
  foreach cell_name [lsort -unique $multi_output] {
    foreach instance [get_cells -quiet -filter "ref_name == $cell_name" *] {
      set iopaths {}
      foreach target [get_pins -of_objects $instance -filter "direction == output"] {
        set carries {}
        foreach edge [get_timing_edges -to $target] {
          set from [get_property $edge from_pin]
          if { [get_property $from direction] == "output" && $from ni $carries } {
            lappend carries $from
          }
        }
        foreach carry $carries {
          set onward [arc_delays $carry $target]
          if { ![dict size $onward] } {
            error "abstract: no delays read for [get_full_name $carry] to [get_full_name $target]"
          }
          foreach source [get_pins -of_objects $instance -filter "direction == input"] {
            set first  [arc_delays $source $carry]
            set direct [arc_delays $source $target]
            foreach start {^ v} edge_name {posedge negedge} {
              set values {}
              foreach end {^ v} {
                if { ![dict exists $direct $start$end] } {
                  lappend values "()"
                  continue
                }
                lassign [dict get $direct $start$end] early late
                set own [list $early $late]
                foreach middle {^ v} {
                  if { [dict exists $first $start$middle] && [dict exists $onward $middle$end] } {
                    lassign [dict get $first $start$middle] first_early first_late
                    lassign [dict get $onward $middle$end] onward_early onward_late
                    set early [expr { min($early, $first_early + $onward_early) }]
                    set late  [expr { max($late, $first_late + $onward_late) }]
                  }
                }
                if { [list $early $late] == $own } {
                  lappend values "()"
                } else {
                  lappend values [format "(%.3f::%.3f)" $early $late]
                  incr arcs
                }
              }
              if { $values != {() ()} } {
                lappend iopaths "(IOPATH ($edge_name [get_name $source]) [get_name $target] [join $values])"
              }
            }
          }
        }
      }
      if { [llength $iopaths] } {
        regsub -all {[^A-Za-z0-9_]} [get_full_name $instance] {\\&} instance_name
        lappend entries " (CELL (CELLTYPE \"$cell_name\") (INSTANCE $instance_name)\n  (DELAY (ABSOLUTE\n   [join $iopaths "\n   "])))"
      }
    }
  }

  if { [llength $entries] } {
    set sdf_file $::env(BUILD_DIR)/${name}_${corner}_outputs.sdf
    set stream [open $sdf_file w]
    puts $stream "(DELAYFILE\n (SDFVERSION \"3.0\")\n (DESIGN \"$level\")\n (DIVIDER /)\n (TIMESCALE 1ps)"
    puts $stream [join $entries "\n"]
    puts $stream ")"
    close $stream
    read_sdf $sdf_file
  }
  puts "abstract: $arcs arcs of [llength $entries] cells annotated with their way through an output"
}

# ------------------------------------------------------------------ model
# The LEF comes with the functional view of the slow corner.
write_timing_model -library_name ${name}_$corner -cell_name $level $::env(BUILD_DIR)/${name}_$corner.lib
if { $corner == "ss" && $name == $level } {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$level.lef
}
