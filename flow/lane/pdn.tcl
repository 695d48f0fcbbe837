# Lane power grid

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and straps
# The M6 straps are the lane's supply pins. The top crosses them with its M7
# straps, so the pitch of 5.4 um also sets where the top's vias can land.
# The M5 straps feed the cells' M1 and M2 rails; at a pitch of 5.4 um the
# lane dropped 0.61% at a clock buffer between SRAMs once the SRAMs had their
# own straps (runs/lane_route_3.rst), so they stand every 2.7 um.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# SRAM supplies
# The arrays' supply pins are M4 bars across their width. With only the core's
# M5 straps crossing them every 5.4 um, the routed lane dropped 1.23% at the
# return buffer's SRAM against the 0.4% limit, almost all of it along the bars
# and the thin M5 straps (runs/lane_route_2.rst). Over each SRAM, its own M5
# straps cross the bars every 1.08 um and meet the M6 straps above, five times
# as many feed points. Few signals cross the SRAMs, so the M5 tracks they take
# are spare. At 0.12 um the straps still left the return buffer's array 0.41%
# below VDD against 0.4% (runs/lane_route_4.rst), most of it along the straps
# between the M6 pins, so they are 0.216 um wide, the next width the layer allows.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x34 fakeram_256x64 fakeregfile_64x64} \
    -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
