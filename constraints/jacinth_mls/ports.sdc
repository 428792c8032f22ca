# ============================================================================
# ports.sdc - jacinth_mls port budgets by edge
# ============================================================================

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]
set tap    [at_mean_arrival tck]

proc input_budget {clock ports budget} {
  set_input_delay {*}$clock -max $budget [get_ports $ports]
  set_input_delay {*}$clock -min 0       [get_ports $ports]
}

proc output_budget {clock ports budget} {
  set_output_delay {*}$clock -max $budget [get_ports $ports]
  set_output_delay {*}$clock -min 0       [get_ports $ports]
}

# ---------------------------------------------------------------- west, descriptors
input_budget  $core   {desc*_valid desc*_data*}                    450
output_budget $core   {desc*_ready}                                550

# ---------------------------------------------------------------- east, links
input_budget  $core   {out*_ready out*_stop}                       500
input_budget  $core   {fb*_valid fb*_data* st*_valid st*_data*}    500
output_budget $core   {out*_valid out*_data* fb*_ready st*_ready}  550

# ---------------------------------------------------------------- north, AHB-Lite
input_budget  $fabric {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite} 1100
input_budget  $fabric {ahb_hsize* ahb_hwdata* ahb_hready}          1100
output_budget $fabric {ahb_hreadyout ahb_hresp ahb_hrdata*}        1100

# ---------------------------------------------------------------- south, TAP
input_budget  $tap    {tms tdi}                                    20000

# tdo is launched on the falling edge of tck, so its budget counts from
# that edge.
set_output_delay {*}$tap -clock_fall -max 20000 [get_ports tdo]
set_output_delay {*}$tap -clock_fall -min 0     [get_ports tdo]

# ---------------------------------------------------------------- south, scan
set scan_budget [expr {round($scan_share * $core_period)}]
input_budget  $core   {scan_in*}                                   $scan_budget
output_budget $core   {scan_out*}                                  $scan_budget

# ---------------------------------------------------------------- resets in test mode
# With the synchronizers bypassed the tester drives the resets like scan
# inputs. Otherwise they are asynchronous (crossings.sdc).
if {$resets_bypassed} {
  input_budget $core   {rst_core_n}   [expr {round($scan_share * $core_period)}]
  input_budget $fabric {rst_fabric_n} [expr {round($scan_share * $fabric_period)}]
}

# ---------------------------------------------------------------- mode pins
# scan_en reaches the registers of both clocks. test_mode reaches the AHB
# ready output through the fabric reset bypass, so it is timed against
# clk_fabric and enters the core as a bounded crossing.
if {$mode_pins_free} {
  set core_share   [expr {round($scan_share * $core_period)}]
  set fabric_share [expr {round($scan_share * $fabric_period)}]
  input_budget $core   {scan_en}   $core_share
  set_input_delay {*}$fabric -add_delay -max $fabric_share [get_ports scan_en]
  set_input_delay {*}$fabric -add_delay -min 0             [get_ports scan_en]
  input_budget $fabric {test_mode} $fabric_share
}
