# ============================================================================
# ports.sdc - mls_slice boundary budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

proc input_budget {ports budget} {
  upvar 1 core core
  set_input_delay {*}$core -max $budget [get_ports $ports]
  set_input_delay {*}$core -min 0       [get_ports $ports]
}

proc output_budget {ports budget} {
  upvar 1 core core
  set_output_delay {*}$core -max $budget [get_ports $ports]
  set_output_delay {*}$core -min 0       [get_ports $ports]
}

# Top share of a boundary path: its register or port, the wire across the
# channel and the column, and the repeaters on it.
set top_input  600
set top_output 700

# ---------------------------------------------------------------- descriptors
input_budget  {desc_valid desc_data*}                      $top_input
output_budget {desc_ready}                                 $top_output

# ---------------------------------------------------------------- feedback
input_budget  {fb_valid fb_data*}                          $top_input
output_budget {fb_ready}                                   $top_output

# ---------------------------------------------------------------- link state
input_budget  {link_up* edca_delay* backlog*}              $top_input

# ---------------------------------------------------------------- decisions
input_budget  {dec_release}                                $top_input
output_budget {add_valid* add_time* dec_valid dec_data*}   $top_output

# ---------------------------------------------------------------- policy access
input_budget  {cfg_valid cfg_write cfg_flow* cfg_wdata*}   $top_input
output_budget {cfg_done cfg_rdata*}                        $top_output

# ---------------------------------------------------------------- reset, sweep and BIST
input_budget  {rst_n init_cost* bist_run}                  $top_input
output_budget {bist_done bist_fail* bist_signature* busy}  $top_output

# ---------------------------------------------------------------- scan
set scan_budget [expr {round($scan_share * $core_period)}]
input_budget  {scan_in*}                                   $scan_budget
output_budget {scan_out*}                                  $scan_budget

# ---------------------------------------------------------------- mode pins
if {$mode_pins_free} {
  input_budget {scan_en test_mode} $top_input
}
