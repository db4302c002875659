# Cluster power grid

add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Rails on M1 and M2 and M5 straps in the top's region, M6 and M7 straps over the whole strip. The M5 straps are
# 2.7 um apart, so that no cell in the channels between the bank columns lies more than about 1.4 um of M2 rail
# from a strap of either net.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M7}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {1.35}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.16} -pitch {5.4} -offset {2.7}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
# Vias between M6 and M7 at the default cut pitch break V6 spacing, so the pitch is widened.
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.34 0.08}

# Tiles joined from the M6 straps to their M5 supply pins
define_pdn_grid -name {tiles} -voltage_domains {CORE} -macro -cells {gb_tile} -halo {0 0 0 0}
add_pdn_connect -grid {tiles} -layers {M5 M6}

# Register files: six M5 straps of each net across every M4 pin, clear of the signal pins on either edge.
# The halo is narrow and only beside the pin edges, so that the cells in the channels between the bank columns
# and the rails above and below the macros keep the core's M5 straps.
define_pdn_grid -name {register_files} -voltage_domains {CORE} -macro -cells {fakeregfile_128x64} -halo {0.3 0 0.3 0}
add_pdn_stripe -grid {register_files} -layer {M5} -width {0.216} -spacing {0.072} -pitch {1.152} -offset {0.6} -number_of_straps {6}
add_pdn_connect -grid {register_files} -layers {M4 M5}
add_pdn_connect -grid {register_files} -layers {M5 M6}

# Other memories joined from the M5 straps to their M4 pins
define_pdn_grid -name {memories} -voltage_domains {CORE} -macro -orient {R0 R180 MX MY} -halo {1.08 1.08 1.08 1.08} -default
add_pdn_connect -grid {memories} -layers {M4 M5}
