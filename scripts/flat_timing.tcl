# ============================================================================
# flat_timing.tcl - one mode and corner of the block timed flat
# ============================================================================

# Inputs come from the environment: FLAT_LIBS, FLAT_SLICE_NETLIST,
# FLAT_TOP_NETLIST, FLAT_SLICE_SPEF, FLAT_TOP_SPEF, FLAT_SLICES, FLAT_SDC,
# FLAT_EXTRA_SDC, FLAT_MODE, FLAT_CORNER and FLAT_REPORT, and FLAT_THROUGH_FILE
# if given.
proc setting { name } {
  if { ![info exists ::env($name)] } {
    puts "FLAT TIMING ERROR: $name is not set"
    exit 2
  }
  return $::env($name)
}

proc require_file { path } {
  if { ![file isfile $path] } {
    puts "FLAT TIMING ERROR: missing file $path"
    exit 2
  }
  return $path
}

set mode   [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set report [setting FLAT_REPORT]

# ---------------------------------------------------------------- design
foreach library [setting FLAT_LIBS] {
  read_liberty [require_file $library]
}
read_verilog [require_file [setting FLAT_SLICE_NETLIST]]
read_verilog [require_file [setting FLAT_TOP_NETLIST]]
link_design jacinth_mls

set slices [setting FLAT_SLICES]
if { [llength [get_cells $slices]] != [llength $slices] } {
  puts "FLAT TIMING ERROR: the top lacks one of $slices"
  exit 2
}

# ------------------------------------------------------------ parasitics
# The top's file covers its own nets, and the slice's file is read once for
# each copy, under that copy's instance.
read_spef [require_file [setting FLAT_TOP_SPEF]]
foreach slice $slices {
  read_spef -path $slice [require_file [setting FLAT_SLICE_SPEF]]
}

# ----------------------------------------------------------- constraints
# With a built tree at both levels the clocks are propagated and the port
# budgets follow the tree's mean arrival, as in the sign-off sessions;
# before it the clocks stay ideal.
set tree [expr {[llength [get_cells -quiet clkbuf_*]] > 0
                && [llength [get_cells -quiet [lindex $slices 0]/clkbuf_*]] > 0}]
set ::clock_tree_built $tree
read_sdc [require_file [setting FLAT_SDC]]
foreach extra [setting FLAT_EXTRA_SDC] {
  read_sdc [require_file $extra]
}
if { $tree } {
  set_propagated_clock [all_clocks]
}

# ================================================================ slack
set stream [open $report w]
puts $stream "mode $mode corner $corner tree $tree"
foreach {side delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    puts $stream "slack $side none"
    continue
  }
  set worst [lindex $paths 0]
  puts $stream [format "slack %s %.1f %s %s" $side [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
close $stream
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report

# ======================================================= nets of an ECO
# FLAT_THROUGH_FILE lists top nets whose worst paths are written apart.
if { [info exists ::env(FLAT_THROUGH_FILE)] && $::env(FLAT_THROUGH_FILE) != "" } {
  set listing [open [require_file $::env(FLAT_THROUGH_FILE)]]
  set names [read $listing]
  close $listing
  set stream [open $report.through w]
  foreach name $names {
    set net [get_nets -quiet $name]
    if { [llength $net] != 1 } {
      puts "FLAT TIMING ERROR: no net $name"
      exit 2
    }
    foreach {side delay} {setup max hold min} {
      set paths [find_timing_paths -through $net -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if { [llength $paths] == 0 } {
        puts $stream "through $name $side none"
        continue
      }
      set worst [lindex $paths 0]
      puts $stream [format "through %s %s %.1f %s %s" $name $side [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }
  }
  close $stream
}

# ================================================= clocks at port registers
# Rising-edge flops that a data port reaches or that reach one, across the
# slices, each with its early and late clock arrival. Macros, latches and
# falling-edge flops are left out, as in the sign-off clocks rule.
if { $mode == "func" } {
  set inputs  [get_ports {desc* fb*_valid fb*_data* st*_valid st*_data* out*_ready out*_stop ahb_h* tms tdi}]
  set outputs [get_ports {desc*_ready fb*_ready st*_ready out*_valid out*_data* ahb_h* tdo}]
  set near {}
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    dict set near [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to $outputs -startpoints_only] {
    if { [get_property $pin is_register_clock] } {
      dict set near [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set stream [open $report.clocks w]
  puts $stream "pin\tclock\tearly_ps\tlate_ps"
  foreach clock [all_clocks] {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if { ![dict exists $near [get_full_name $cell]] || [get_property $cell is_macro] } {
        continue
      }
      puts $stream [format "%s\t%s\t%.2f\t%.2f" [get_full_name $pin] [get_name $clock] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
  }
  close $stream
}
puts "flat timing: $mode $corner written to $report"
