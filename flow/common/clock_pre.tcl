# ============================================================================
# clock_pre.tcl - clock wires and held macro clock pins
# ============================================================================

# ------------------------------------------------------------ clock wires
# The tree is routed on M4 to M6 and mostly on M5, whose resistance is well
# under the platform's mean clock value, so the tree is sized for M5.
set_wire_rc -clock -layer M5

# -------------------------------------------------------- held clock pins
# The tree builder puts macros on a macro tree of their own, which clocks
# them well before the registers that they talk to. Their clock pins are
# taken off the clock net here and hung on the finished register tree by
# clock_post.tcl. A macro whose clock comes through a clock gate of its own
# keeps it, and the gate's clock pin is held in its place.
set ::held_clock_pins {}
set ::held_gate_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "BLOCK" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin_name [[$iterm getMTerm] getName]
    if { $net == "NULL" || ![sta::is_clock [sta::find_pin "[$inst getName]/$pin_name"]] } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver != "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]
         && [llength [$net getITerms]] == 2 } {
      set gate [$driver getInst]
      set gate_clock [$gate findITerm CLK]
      lappend ::held_gate_pins [list [$gate getName] CLK [[$gate_clock getNet] getName] [$master getName] \
        [$inst getName] $pin_name]
      $gate_clock disconnect
      continue
    }
    lappend ::held_clock_pins [list [$inst getName] $pin_name [$net getName] [$master getName]]
    $iterm disconnect
  }
}
foreach held [concat $::held_clock_pins $::held_gate_pins] {
  puts [format "clock pre: held %s/%s (%s) off net %s" [lindex $held 0] [lindex $held 1] [lindex $held 3] [lindex $held 2]]
}
