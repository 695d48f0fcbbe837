# Top power grid

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the mesh up to M9 over the whole die
# M8 and M9 carry only power and are fed from the bumps above them, so
# their straps take the layer's widest 2 um every 6.25 um. With 1.6 um every
# 12.5 um, the routed r14 top dropped 4.29% on VDD at 1.25 times its load,
# most of it along M9 and M8 to the lanes at the die's ends; this mesh with
# M7 every 5.4 um gave 1.75% on the same layout (runs/top_route_6.rst). M7
# also feeds the lanes' M6 pins, and its straps now cross every one of them.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 2.0

# Join the layers
# pdngen's default via arrays from M6 to M7 and from M8 to M9 break the
# kit's spacing rules, so both connections get an explicit cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join each lane's M6 grid pins to the M7 straps above it
# The core's straps stop at this halo. At the rows' own halo of 1.08 um they
# ended on the centre line of the last rail below each lane, which got no
# via to M5: in r14 that rail fed the spine's cells for 90 um from its ends
# and dropped 9.1% on VSS. Half a row less leaves the straps over that rail.
define_pdn_grid -name lanes -macro -cells vlsu_lane -voltage_domains CORE -halo {1.08 0.945 1.08 0.945}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
