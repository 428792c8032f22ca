# ============================================================================
# scan_swap.tcl - plain flops replaced by their scan twins
# ============================================================================

# Each DFFHQN becomes the SDFH of the same drive, and each DFFLQN the SDFL.
# Both twins keep QN = !D in function mode, so the netlist keeps its
# polarity. The twin has two more pins, so the instance is made anew under
# the same name, which keeps register names for equivalence. SE goes to the
# scan_en port; SI stays open until the chains are stitched by placement.
# Synchronizer stages and the TAP (reset by trst_n) are left plain.
set scan_exclude {sync_stage u_tap\.}
if { [info exists ::env(SCAN_EXCLUDE)] } {
  set scan_exclude $::env(SCAN_EXCLUDE)
}

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_en_term [$block findBTerm scan_en]
if { $scan_en_term == "NULL" } {
  utl::error FLW 911 "no scan_en port"
}
set scan_en_net [$scan_en_term getNet]
if { $scan_en_net == "NULL" } {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_term connect $scan_en_net
}

# ------------------------------------------------------------------ swap
set swapped  0
set excluded 0
set kept     {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|SL)$} $master -> edge drive vt] } {
    if { [string match DFF* $master] } {
      lappend kept "[$inst getName] ($master)"
    }
    continue
  }

  set name [$inst getName]
  set skip 0
  foreach pattern $scan_exclude {
    if { [regexp $pattern $name] } {
      set skip 1
    }
  }
  if { $skip } {
    incr excluded
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_L]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  incr swapped
}

puts "scan swap: $swapped flops swapped, $excluded left plain by name"
foreach entry $kept {
  puts "scan swap: not scanned $entry"
}
