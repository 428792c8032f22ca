# ============================================================================
# clocks.sdc - mls_slice clock, uncertainty and derates
# ============================================================================

# ---------------------------------------------------------------- clk_core
create_clock -name clk_core -period $core_period [get_ports clk]

set_clock_uncertainty -setup [expr {round(0.03 * $core_period)}] [get_clocks clk_core]
set_clock_uncertainty -hold  8                                    [get_clocks clk_core]

# ---------------------------------------------------------------- on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros come with a typical view only, so they carry a doubled
# derate at the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
