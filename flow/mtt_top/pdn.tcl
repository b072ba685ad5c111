source $::env(MTT_TOP_FLOW)/sizes.tcl

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and the top's own mesh on M5 and M6
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps run over the slices and take their M6 straps
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.16 -pitch 10.8 -offset 2.0 -extend_to_boundary

# power-only layers
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0 -extend_to_boundary

# pdngen's default V6 and V8 arrays break the cut spacing rules, so the pitch is set by hand
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices present M6 straps
define_pdn_grid -name slices -macro -cells {mtt_slice} -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# SRAM supplies are M4 bars, crossed by the M5 straps
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram7_64x256} -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}

# the sensor's M5 supply pins are taken from above by the M6 straps, which keeps M1 to M5 clear over its keep-out
define_pdn_grid -name sensor -macro -cells {thermal_sensor} -voltage_domains CORE \
  -halo [list $sensor_halo $sensor_halo $sensor_halo $sensor_halo]
add_pdn_stripe -grid sensor -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_connect -grid sensor -layers {M5 M6}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch 0.078
