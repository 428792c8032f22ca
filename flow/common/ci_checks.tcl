# ============================================================================
# ci_checks.tcl - constraints, macros and supplies of a placed level
# ============================================================================

# Each fault prints a line that starts with CHECK FAIL, and the make rule
# fails on it and on the timer's own warnings.
foreach lef $::env(LEVEL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LEVEL_LIBS) {
  read_liberty $lib
}
read_db $::env(LEVEL_ODB)

# The flow's constraints as written, not the copy that the flow rewrote,
# so that a name that matches nothing is reported here.
read_sdc $::env(LEVEL_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set faults 0

proc fail { message } {
  upvar 1 faults faults
  incr faults
  puts "CHECK FAIL $message"
}

# ------------------------------------------------------------ constraints
check_setup -verbose

# ----------------------------------------------------------------- macros
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box  [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
       [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    fail "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid || $y % $grid } {
    fail "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if { [string compare [$first getName] [$second getName]] >= 0 } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
         [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# --------------------------------------------------------------- supplies
# Cells are not legal yet after global placement, so the grid is checked
# with the macros alone.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr open_supplies
      if { $open_supplies <= 10 } {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if { $open_supplies > 10 } {
  fail "[expr {$open_supplies - 10}] more supply pins are unconnected"
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -floorplanning } message] } {
    fail "grid of $net: $message"
  }
}

# ---------------------------------------------------------------- netlist
write_verilog -remove_cells {TAPCELL*} $::env(BUILD_DIR)/ci_netlist.v

puts "ci checks: [llength $macros] macros, $faults faults"
