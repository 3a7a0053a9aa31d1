# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine cells, top straps and bump mesh
# M5 and M6 straps serve the spine's rows only, since the slices close
# M1 to M6; M7 straps cross every slice and drop onto its M6 pins; M8 and
# M9 form the mesh under the bumps, 50 um apart for each rail
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
# M7 carries almost no signal over the slices, so its straps stand every
# 5.4 um, one for each pair of the slices' M6 pins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 5.4 -offset 2.7
# the slices' supply current crosses the M8 and M9 mesh from the bumps,
# which set most of the top's drop, so each rail has straps of the layers'
# largest width, 2 um, every 6 um, with the 1 um spacing that wide metal needs
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default arrays between M6 and M7, and between M8 and M9, break the
# deck's cut spacing, so their cuts are spread
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices
define_pdn_grid -name slice -voltage_domains CORE -macro -cells rdh_slice -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
