# ============================================================================
# pdn.tcl - slice power grid, M1 to M6
# ============================================================================

source $::env(FLOW_ROOT)/common/straps.tcl

# --------------------------------------------------------------- connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# Rails on M1 and M2 along the rows. M5 straps cross every row and every
# macro's M4 rails, and M6 straps cross the M5 straps. The M5 and M6 straps
# are the partition's supply pins, which the top reaches from M7.
#
# The M5 pitch of 4.32 um holds the drop in the rails within the slice's
# share of 0.6% (it read 0.67% at 5.4 um). The offset keeps every strap
# pair at least 0.6 um from the macros' pin edges (x = 8.36 and 39.33 um),
# since the vias of a pair that straddles a pin edge shut the M4 pins in.
define_pdn_grid -name core -voltage_domains CORE -pins {M5 M6}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 4.320 -offset 2.000 \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width $::m6_strap_width -spacing $::m6_strap_spacing \
  -pitch $::m6_strap_pitch -offset $::m6_strap_offset \
  -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# --------------------------------------------------------------- macro grid
# The SRAMs bring VDD and VSS out as M4 rails over their whole width.
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}
