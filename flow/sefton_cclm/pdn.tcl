add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 and M6 straps in the band, spine and channels, M7 over everything
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

# mesh: M8 everywhere, M9 in bundles under each bump's pad, every rail on its own 40 um grid
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
set bump_pitch 40.0
set pad 16.0
set bundle_width 1.6
set bundle_straps 4
set bundle_step [expr {($pad - $bundle_width) / ($bundle_straps - 1)}]
foreach {net bump_offset} {VDD 20.0 VSS 40.0} {
  for {set strap 0} {$strap < $bundle_straps} {incr strap} {
    set offset [expr {$bump_offset - ($pad - $bundle_width) / 2 + $strap * $bundle_step}]
    add_pdn_stripe -grid top -layer M9 -width $bundle_width -pitch $bump_pitch -offset $offset -nets $net
  }
}

# V6 and V8 arrays at their default pitch break the deck's cut spacing
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes: their M6 pins join the M7 straps
define_pdn_grid -name lane -macro -cells cclm_lane -voltage_domains CORE -halo 2.0
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078

# above-line memory: its M4 pins join the M5 straps that cross it
define_pdn_grid -name above_line -macro -cells fakeram7_2048x39 -voltage_domains CORE -halo 2.0
add_pdn_connect -grid above_line -layers {M4 M5}
