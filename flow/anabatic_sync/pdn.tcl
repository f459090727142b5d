# Top power grid
#
# Horizontal TopMetal2 straps run over the whole die and join the partitions' TopMetal1 supply
# pins. In the strip, the channels and the input column the top's own Metal1 rails rise to
# vertical TopMetal1 straps, which stop at the partitions' edges.

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Die and top cells
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_STRAP_WIDTH) -pitch $::env(PDN_STRAP_PITCH) \
    -offset $::env(PDN_STRAP_OFFSET)
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(PDN_TOP_STRAP_WIDTH) -pitch $::env(PDN_TOP_STRAP_PITCH) \
    -offset $::env(PDN_TOP_STRAP_OFFSET)
# Each rail reaches its strap through a via stack two cuts wide. A stack as wide as the 4 um strap
# took about nine Metal2 and Metal4 tracks under every strap, a sixth of the strip's vertical
# tracks, and the strip's global routing overflowed along those columns.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions
define_pdn_grid -name partitions -macro -cells sync_branch -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
