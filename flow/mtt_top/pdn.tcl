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

# M7 straps in the spine
# They end at the core's edge: carried to the die's edge, they ran over the
# M7 pins of the north and south edges (a short of VSS to seg_data[48]).
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.16 -pitch 10.8 -offset 2.0

# power-only layers on the bump grid
# the VSS bumps stand half a bump pitch off the VDD bumps, so VSS straps start
# on a multiple of the strap pitch and VDD straps half a pitch later
# seven M9 straps a bump pitch put three of a rail under each 16 um pad
set bump_pitch 50.0
set m8_pitch [expr {$bump_pitch / 8}]
set m8_width 2.0
add_pdn_stripe -grid top -layer M8 -nets {VSS VDD} -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset [expr {2 * $m8_pitch - fmod($core_lly, $m8_pitch)}] -extend_to_boundary
set m9_pitch [expr {$bump_pitch / 7}]
set m9_width 2.5
add_pdn_stripe -grid top -layer M9 -nets {VSS VDD} -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset [expr {2 * $m9_pitch - fmod($core_llx, $m9_pitch)}] -extend_to_boundary

# pdngen's default V6 and V8 arrays break the cut spacing rules, so the pitch is set by hand
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices present M6 straps, crossed by M7 pairs on 80 tracks
# the pair nearest the middle of a slice straddles it, because the IR analysis
# draws a hardened block's current from the middle of each of its pins.
define_pdn_grid -name slices -macro -cells {mtt_slice} -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
set slice_pair_pitch 5.12
set slice_pair_offset [expr {fmod($slice_width / 2 - 0.32, $slice_pair_pitch)}]
add_pdn_stripe -grid slices -layer M7 -nets {VSS VDD} -width 0.544 -spacing 0.096 -pitch $slice_pair_pitch \
  -offset $slice_pair_offset
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

# SRAM supplies are M4 bars, crossed by the M5 straps
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram7_64x256} -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}

# the sensor's M5 supply pins are taken from above by the M6 straps, which keeps M1 to M5 clear over its keep-out
define_pdn_grid -name sensor -macro -cells {thermal_sensor} -voltage_domains CORE \
  -halo [list $sensor_halo $sensor_halo $sensor_halo $sensor_halo]
add_pdn_stripe -grid sensor -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_stripe -grid sensor -layer M7 -nets {VSS VDD} -width 0.544 -spacing 0.096 -pitch 5.12 -offset 1.0
add_pdn_connect -grid sensor -layers {M5 M6}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sensor -layers {M7 M8}
