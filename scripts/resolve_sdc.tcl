# ============================================================================
# resolve_sdc.tcl - one mode and corner written as plain SDC
# ============================================================================

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "RESOLVE ERROR: $name is not set"
    exit 2
  }
  return $::env($name)
}

proc require_file {path} {
  if {![file isfile $path]} {
    puts "RESOLVE ERROR: missing file $path"
    exit 2
  }
  return $path
}

set level  [setting RESOLVE_LEVEL]
set mode   [setting RESOLVE_MODE]
set corner [setting RESOLVE_CORNER]
set output [setting RESOLVE_OUT]
set arrival_tcl [require_file [setting RESOLVE_ARRIVAL_TCL]]
set source_sdc [require_file constraints/$level/$mode.sdc]

# ================================================================ design
# at_mean_arrival leaves the macros out of the mean by their LEF class, so
# the session needs the abstracts as well as the timing views.
foreach lef [setting RESOLVE_LEFS] {
  read_lef [require_file $lef]
}
# The kit's Liberty warns of timing groups on output ports.
suppress_message STA 1212
foreach library [setting RESOLVE_LIBS] {
  read_liberty [require_file $library]
}
read_verilog [require_file [setting RESOLVE_NETLIST]]
link_design $level
read_spef [require_file [setting RESOLVE_SPEF]]

# The layout is routed, so the budgets count from the built tree.
source $arrival_tcl
set ::clock_tree_built 1

# ============================================================ recording
# The project's constraints run in a child interpreter that knows no SDC
# command. Each one it meets is written out with its values substituted,
# then run here, so that at_mean_arrival measures the tree at the same
# point of the constraints as in the sign-off session.
namespace eval ::resolve {
  variable entries {}
  variable tokens {}
  variable references {}
}

proc ::resolve::word {word} {
  variable tokens
  if {[dict exists $tokens $word]} {
    return $word
  }
  return [list $word]
}

proc ::resolve::query {command args} {
  variable tokens
  set text "\[[join [concat [list $command] [lmap word $args { word $word }]] { }]\]"
  dict set tokens $text 1
  return $text
}

proc ::resolve::command {sites command args} {
  variable entries
  set words [concat [list $command] [lmap word $args { word $word }]]
  set text [join $words { }]
  if {[catch { uplevel #0 $text } message]} {
    puts "RESOLVE ERROR: [lindex $sites 0]: $text: $message"
    exit 1
  }
  lappend entries [list $sites $words]
}

# at_mean_arrival propagates every clock on its first call. That is written
# as its own entry, since the budgets only hold on a propagated tree.
proc ::resolve::arrival {clock} {
  variable entries
  variable references
  set ideal {}
  foreach object [all_clocks] {
    if {![$object is_virtual] && ![$object is_propagated]} {
      lappend ideal [get_name $object]
    }
  }
  set words [at_mean_arrival $clock]
  set propagated [lmap name $ideal { if {[[lindex [get_clocks $name] 0] is_propagated]} { set name } else continue }]
  if {[llength $propagated]} {
    lappend entries [list {} [list set_propagated_clock [query get_clocks $propagated]] tree]
  }
  set at [lsearch -exact $words -reference_pin]
  if {$at >= 0} {
    set pin [get_full_name [lindex $words $at+1]]
    dict set references [lindex $words [lsearch -exact $words -clock]+1] $pin
    lset words $at+1 [query get_pins $pin]
  }
  return $words
}

set reader [interp create]
$reader alias ::resolve_command ::resolve::command
$reader alias at_mean_arrival ::resolve::arrival
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
               all_inputs all_outputs all_clocks all_registers} {
  $reader alias $query ::resolve::query $query
}
$reader eval [list set ::arrival_tcl [file normalize $arrival_tcl]]
$reader eval {
  # Innermost first, the lines of one constraints file that led to a call.
  proc site {} {
    set lines {}
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
      set frame [info frame $level]
      if {[dict get $frame type] ne "source" || ![string match *.sdc [dict get $frame file]]} continue
      set file [dict get $frame file]
      if {[llength $lines] && $file ne [lindex $lines end 0]} break
      lappend lines [list $file [dict get $frame line]]
    }
    return $lines
  }
  rename unknown {}
  proc unknown {command args} { resolve_command [site] $command {*}$args }
  rename source tcl_source
  proc source {file} {
    if {[file normalize $file] eq $::arrival_tcl} return
    uplevel 1 [list tcl_source $file]
  }
}
if {[catch { $reader eval [list source [file normalize $source_sdc]] } message]} {
  puts "RESOLVE ERROR: $source_sdc: $message"
  exit 1
}

# ============================================================== comments
namespace eval ::resolve {
  variable lines
}

proc ::resolve::file_lines {file} {
  variable lines
  if {![info exists lines($file)]} {
    set stream [open $file]
    set lines($file) [split [read $stream] \n]
    close $stream
  }
  return $lines($file)
}

proc ::resolve::ruled {text} {
  regexp {^#\s*[-=]{8,}} $text
}

# The comment block above the statement that holds a line: the code lines
# just above are walked over, and a blank line ends the search.
proc ::resolve::reason {file line} {
  set text [file_lines $file]
  set at [expr {$line - 2}]
  while {$at >= 0 && [string trim [lindex $text $at]] ne "" && ![string match #* [string trim [lindex $text $at]]]} {
    incr at -1
  }
  set block {}
  while {$at >= 0 && [string match #* [string trim [lindex $text $at]]] && ![ruled [string trim [lindex $text $at]]]} {
    set block [linsert $block 0 [string trim [lindex $text $at]]]
    incr at -1
  }
  return $block
}

# The ruled title above a line, or else the description in the banner.
proc ::resolve::section {file line} {
  set text [file_lines $file]
  for {set at [expr {$line - 2}]} {$at >= 0} {incr at -1} {
    if {[regexp {^#\s*-{8,}\s*(.+)$} [lindex $text $at] -> title]} {
      return [string trim $title]
    }
  }
  if {[regexp {^#\s*\S+\s+-\s+\S+\s+(.+)$} [lindex $text 1] -> title]} {
    return [string trim $title]
  }
  return [file rootname [file tail $file]]
}

proc ::resolve::title {text} {
  set rule [string repeat - [expr {max(4, 76 - [string length $text])}]]
  return "# $rule $text"
}

# Consecutive calls of one command with as many words get their words
# padded to common columns.
proc ::resolve::aligned {rows} {
  set widths {}
  foreach row $rows {
    for {set column 0} {$column < [llength $row] - 1} {incr column} {
      set width [string length [lindex $row $column]]
      if {$column >= [llength $widths]} { lappend widths $width } elseif {$width > [lindex $widths $column]} { lset widths $column $width }
    }
  }
  lmap row $rows {
    set padded {}
    for {set column 0} {$column < [llength $row]} {incr column} {
      set word [lindex $row $column]
      if {$column < [llength $row] - 1} { set word [format %-*s [lindex $widths $column] $word] }
      lappend padded $word
    }
    join $padded { }
  }
}

# ================================================================ output
set root [file normalize [pwd]]
set name [file tail $output]
set text {}
lappend text "# [string repeat = 76]"
lappend text "# $name - generated by scripts/resolve_sdc.tcl"
lappend text "# [string repeat = 76]"
lappend text "# Resolved from constraints/$level/$mode.sdc for the $corner corner. Do not edit."
lappend text ""
lappend text [::resolve::title "units and analysis"]
lappend text "# Times are in ps and loads in fF, the units of the kit's Liberty."
lappend text "set_units -time ps -capacitance fF"
lappend text "set_operating_conditions -analysis_type on_chip_variation"

set last_section {}
set last_reason {}
set rows {}
proc flush_rows {} {
  upvar 1 rows rows text text
  if {[llength $rows]} { lappend text {*}[::resolve::aligned $rows] }
  set rows {}
}
foreach entry $::resolve::entries {
  lassign $entry sites words kind
  if {$kind eq "tree"} {
    set section [list {} "clock tree"]
    set reason [list \
      "# The tree is built, so the clocks are propagated. Port budgets count" \
      "# from the clock pin of the register nearest the mean arrival of its" \
      "# clock at $corner:"]
    dict for {clock pin} $::resolve::references {
      lappend reason [format "#   %-12s %s" $clock $pin]
    }
  } else {
    lassign [lindex $sites end] file line
    set section [list $file [::resolve::section $file $line]]
    set reason {}
    foreach site [lreverse $sites] {
      foreach comment [::resolve::reason {*}$site] {
        if {$comment ni $reason} { lappend reason $comment }
      }
    }
  }
  if {$section ne $last_section} {
    flush_rows
    lappend text "" [::resolve::title [lindex $section end]]
    set last_section $section
    set last_reason {}
  }
  if {$reason ne $last_reason} {
    flush_rows
    if {[llength $reason]} {
      if {[lindex $text end] ne "" && ![string match "# ---*" [lindex $text end]]} { lappend text "" }
      lappend text {*}$reason
    }
    set last_reason $reason
  }
  if {[llength $rows] && ([lindex $rows end 0] ne [lindex $words 0] || [llength [lindex $rows end]] != [llength $words])} {
    flush_rows
  }
  lappend rows $words
}
flush_rows

file mkdir [file dirname $output]
set stream [open $output w]
puts $stream [join $text \n]
close $stream

# ================================================================= report
puts "resolve: $level $mode $corner written to $output"
dict for {clock pin} $::resolve::references {
  puts "resolve: reference $clock $pin"
}
puts [format "resolve: session worst setup %.3f ps, hold %.3f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
