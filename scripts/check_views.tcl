# ============================================================================
# check_views.tcl - worst port paths, flat or through a view
# ============================================================================

proc setting { name } {
  if { ![info exists ::env($name)] } {
    puts "CHECK VIEWS ERROR: $name is not set"
    exit 2
  }
  return $::env($name)
}

proc require_file { path } {
  if { ![file isfile $path] } {
    puts "CHECK VIEWS ERROR: missing file $path"
    exit 2
  }
  return $path
}

set side   [setting VIEWS_SIDE]
set report [setting VIEWS_REPORT]

# ---------------------------------------------------------------- design
foreach library [setting VIEWS_LIBS] {
  read_liberty [require_file $library]
}
if { $side == "flat" } {
  read_verilog [require_file [setting VIEWS_SLICE_NETLIST]]
  read_verilog [require_file [setting VIEWS_TOP_NETLIST]]
  link_design jacinth_mls
  set slices [setting VIEWS_SLICES]
  if { [llength [get_cells $slices]] != [llength $slices] } {
    puts "CHECK VIEWS ERROR: the top lacks one of $slices"
    exit 2
  }
  read_spef [require_file [setting VIEWS_TOP_SPEF]]
  foreach slice $slices {
    read_spef -path $slice [require_file [setting VIEWS_SLICE_SPEF]]
  }
} else {
  read_liberty [require_file [setting VIEWS_VIEW]]
  read_verilog [require_file [setting VIEWS_WRAPPER]]
  link_design jacinth_mls_view
}

# ----------------------------------------------------------- constraints
# Both sides take the budgets from the clock pin, so that the slacks differ
# by the view's error alone. The port drivers and loads are the sign-off's.
# Both read the same derates: the views carry them in their checks but not
# in their delays, and the timer derates a macro's delays but not its
# checks, so they count once on either side.
set ::clock_tree_built 0
read_sdc [require_file [setting VIEWS_SDC]]
read_sdc [require_file [setting VIEWS_DRIVERS]]
set_propagated_clock [all_clocks]

# ================================================================ groups
# One line for each group, direction and check: the worst slack and its
# path, or none where the group has no timed path that way.
set stream [open $report w]
puts $stream "side $side mode [setting VIEW_MODE] corner [setting VIEWS_CORNER]"
foreach {group patterns} [setting VIEWS_GROUPS] {
  puts $stream "group $group $patterns"
  foreach {direction filter anchor} {in input -from out output -to} {
    set chosen [get_ports -quiet $patterns -filter "direction == $filter"]
    if { [llength $chosen] == 0 } {
      continue
    }
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths $anchor $chosen -path_delay $delay -sort_by_slack \
                   -group_path_count 1 -endpoint_path_count 1]
      set worst ""
      foreach path $paths {
        set slack [get_property $path slack]
        if { $worst == "" || $slack < [get_property $worst slack] } {
          set worst $path
        }
      }
      if { $worst == "" } {
        puts $stream "path $group $direction $check none"
        continue
      }
      puts $stream [format "path %s %s %s %.2f %s %s" $group $direction $check [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }
  }
}
close $stream
puts "check views: $side [setting VIEW_MODE] [setting VIEWS_CORNER] written to $report"
