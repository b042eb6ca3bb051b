add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps and the lane's pins on M6
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps of each net every 2.7 um, as two sets at a 5.4 um pitch. At one set, a rail's end beside a memory's
# halo or the lane's edge lay up to 4.9 um from its last strap, and lane-25's IR check read 8.8 mV (1.26%) at
# clock cells on such an end. With both sets every rail end on the floorplan is within 2.6 um of a strap's via,
# and the global route of lane-25's tree stage took 4.5% of M3's and 6.1% of M5's tracks more, without overflow.
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.0
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# Upright memories get M5 straps at a third of the lane's pitch. With only the lane's two straps of a net across
# a 64x64 memory, run lane-12 read 1.38% (VDD) and 1.32% (VSS) there, mostly in the memory's M4 rails and their
# two-cut vias. With these straps the memories read 0.58% and 0.64% on that database.
define_pdn_grid -name memory_upright -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo {2.0 2.0 2.0 2.0} -default
add_pdn_stripe -grid memory_upright -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_connect -grid memory_upright -layers {M4 M5}
add_pdn_connect -grid memory_upright -layers {M5 M6}
