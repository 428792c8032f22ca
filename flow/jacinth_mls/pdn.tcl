# ============================================================================
# pdn.tcl - top power grid, rails to M9
# ============================================================================

source $::env(FLOW_ROOT)/common/straps.tcl

# --------------------------------------------------------------- connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# The top's own rows get the slice's M5 and M6 straps, so that both levels
# feed their cells alike. M7, M8 and M9 cover the whole die and carry the
# current from the bumps down to both levels. M8 and M9 carry power only, so
# they are as wide as the layers allow.
# The M5 offset puts a strap pair just east of the slices' east edge and of
# the banks' east edge. With the straps cut by a macro, the rows beside it
# were fed from one side over up to 5 um of M2 rail, and the clock buffers
# there saw the worst drop of the die.
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 4.050
add_pdn_stripe -grid core -layer M6 -width $::m6_strap_width -spacing $::m6_strap_spacing \
  -pitch $::m6_strap_pitch -offset $::m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.800 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 2.000 -pitch 8.000 -offset 1.800
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 2.000 -pitch 8.000 -offset 1.800

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------- slices
# A slice brings VDD and VSS out on its M6 straps, which the top's M7
# straps cross.
define_pdn_grid -name slice -macro -cells {mls_slice} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

# ------------------------------------------------------------ reorder banks
# The SRAMs bring their supplies out as M4 rails, which M5 straps over each
# bank pick up. Each bank draws about 4 mA from the middle of its rails, so
# the straps stand at half the core pitch with a VDD strap over the centre.
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700 -offset 2.900
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
