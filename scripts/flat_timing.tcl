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
# The flat side links each slice's netlist under its instance. The top side
# takes each slice as its timing view, as the top's own sign-off does.
set flat_side flat
if { [info exists ::env(FLAT_SIDE)] && $::env(FLAT_SIDE) != "" } {
  set flat_side $::env(FLAT_SIDE)
}
foreach library [setting FLAT_LIBS] {
  read_liberty [require_file $library]
}
# The top side reads the routed DEF with the abstracts, as the sign-off
# does, so that the macros and slices are known as such and the registers'
# mean arrival, which the port budgets count from, is the sign-off's.
if { $flat_side == "top" } {
  read_liberty [require_file [setting FLAT_SLICE_VIEW]]
  foreach lef [setting FLAT_LEFS] {
    read_lef [require_file $lef]
  }
  read_def [require_file [setting FLAT_TOP_DEF]]
} else {
  read_verilog [require_file [setting FLAT_SLICE_NETLIST]]
  read_verilog [require_file [setting FLAT_TOP_NETLIST]]
  link_design jacinth_mls
}

set slices [setting FLAT_SLICES]
if { [llength [get_cells $slices]] != [llength $slices] } {
  puts "FLAT TIMING ERROR: the top lacks one of $slices"
  exit 2
}

# ------------------------------------------------------------ parasitics
# The top's file covers its own nets, and the slice's file is read once for
# each copy, under that copy's instance.
read_spef [require_file [setting FLAT_TOP_SPEF]]
if { $flat_side == "flat" } {
  foreach slice $slices {
    read_spef -path $slice [require_file [setting FLAT_SLICE_SPEF]]
  }
}

# ----------------------------------------------------------- constraints
# With a built tree at both levels the clocks are propagated and the port
# budgets follow the tree's mean arrival, as in the sign-off sessions;
# before it the clocks stay ideal.
set tree [expr {[llength [get_cells -quiet clkbuf_*]] > 0
                && ($flat_side == "top" || [llength [get_cells -quiet [lindex $slices 0]/clkbuf_*]] > 0)}]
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
puts $stream "mode $mode corner $corner tree $tree side $flat_side"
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

# ================================================================= ports
# The worst setup and hold slack of the paths from each input and to each
# output, or none where the port has no timed path. The closing line counts
# the ports, so that a table cut short is seen as such.
set stream [open $report.ports w]
puts $stream "side $flat_side mode $mode corner $corner"
set count 0
foreach port [get_ports *] {
  if { [get_property $port direction] == "input" } {
    set anchors {in -from}
  } elseif { [get_property $port direction] == "output" } {
    set anchors {out -to}
  } else {
    set anchors {in -from out -to}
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
if { $mode == "func" && $flat_side == "flat" } {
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

  # Every rising-edge register of each clock, macros and clock gates left
  # out as in the constraints' mean arrival, with its group: a slice's or
  # the top's own, and the interfaces whose ports it is a register of. The
  # arrival is midway between early and late, as the constraints take it.
  set interfaces {desc out fb st ahb jtag}
  set patterns [dict create desc {desc*} out {out*} fb {fb*} st {st*} ahb {ahb_*} jtag {tms tdi tdo}]
  set port_of [dict create]
  foreach interface $interfaces {
    set ports [get_ports [dict get $patterns $interface]]
    set ins  [get_ports -quiet $ports -filter "direction == input"]
    set outs [get_ports -quiet $ports -filter "direction == output"]
    if { [llength $ins] } {
      foreach pin [get_fanout -from $ins -endpoints_only] {
        dict set port_of [get_full_name [get_cells -of_objects $pin]] $interface 1
      }
    }
    if { [llength $outs] } {
      foreach pin [get_fanin -to $outs -startpoints_only] {
        if { [get_property $pin is_register_clock] } {
          dict set port_of [get_full_name [get_cells -of_objects $pin]] $interface 1
        }
      }
    }
  }
  set stream [open $report.arrivals w]
  puts $stream "pin\tclock\tgroup\tports\tarrival_ps"
  foreach clock [all_clocks] {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if { [get_property $cell is_macro] } {
        continue
      }
      set gate 0
      foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if { [sta::is_clock $out] } {
          set gate 1
        }
      }
      if { $gate } {
        continue
      }
      set name [get_full_name $cell]
      set group top
      if { [regexp {^(u_slice[0-9]+)/} $name -> slice] } {
        set group $slice
      }
      set ports -
      if { [dict exists $port_of $name] } {
        set ports [join [dict keys [dict get $port_of $name]] ,]
      }
      puts $stream [format "%s\t%s\t%s\t%s\t%.2f" [get_full_name $pin] [get_name $clock] $group $ports \
        [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]]
    }
  }
  close $stream
}
puts "flat timing: $mode $corner written to $report"
