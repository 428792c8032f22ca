# ============================================================================
# check_views.tcl - worst path of every port, flat or through a view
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

# ================================================================= ports
# One line for each port and check: the worst slack of the paths from an
# input or to an output, with the path's ends, or none where the port has
# no timed path. The closing line counts the ports, so that a report cut
# short is seen as such.
set stream [open $report w]
puts $stream "side $side mode [setting VIEW_MODE] corner [setting VIEWS_CORNER]"
set count 0
foreach port [get_ports *] {
  set direction [get_property $port direction]
  switch $direction {
    input   { set anchors {in -from} }
    output  { set anchors {out -to} }
    default { set anchors {in -from out -to} }
  }
  foreach {way anchor} $anchors {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths $anchor $port -path_delay $delay -sort_by_slack \
                   -group_path_count 1 -endpoint_path_count 1]
      if { [llength $paths] == 0 } {
        puts $stream "port [get_full_name $port] $way $check none"
        continue
      }
      set worst [lindex $paths 0]
      foreach path $paths {
        if { [get_property $path slack] < [get_property $worst slack] } {
          set worst $path
        }
      }
      puts $stream [format "port %s %s %s %.2f %s %s" [get_full_name $port] $way $check [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }
  }
  incr count
}
puts $stream "end $count ports"
close $stream
puts "check views: $side [setting VIEW_MODE] [setting VIEWS_CORNER], $count ports written to $report"
