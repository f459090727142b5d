# Partition power grid
#
# Metal1 rails follow the rows and rise to vertical TopMetal1 straps, which are the partition's
# supply pins for the top's TopMetal2. The SRAMs' supply pins run upright on Metal4, so Metal5
# straps cross each SRAM and join its pins to the TopMetal1 straps above.

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_STRAP_WIDTH) -pitch $::env(PDN_STRAP_PITCH) \
    -offset $::env(PDN_STRAP_OFFSET)
# Each rail reaches its strap through a via stack two cuts wide. A stack as wide as the 4 um strap
# takes about nine Metal2 and Metal4 tracks under every strap, and its Metal3 and Metal5 pads
# crowd the rails' tracks beside it, where global routing overflowed.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# SRAMs
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} \
    -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 6.0 -pitch 24.0 -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
