set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set design $::env(DESIGN_NAME)

# one corner per session
# With several corners loaded, write_timing_model gives every view the slow
# corner's clock-to-output, which hides hold misses at the top.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_SOURCE)

# constraints without drivers
# write_timing_model counts a port's driving cell into every arc, the clock
# port's included, so the set_driving_cell lines are dropped. The top's own
# drivers take their place. The test inputs stay free, so that the view also
# carries the scan arcs that the top's shift mode times.
set ::env(MTT_TEST_INPUTS_FREE) 1
set source [open $::env(SDC_FILE)]
set lines [split [read $source] "\n"]
close $source
set view_sdc $::env(OBJECTS_DIR)/${design}_view.sdc
set target [open $view_sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $target
read_sdc $view_sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
# Before routing the views rest on parasitics estimated from placement, and
# before the clock tree on ideal clocks.
if {[string match 6_* [file tail $::env(VIEW_SOURCE)]]} {
  read_spef [file rootname $::env(VIEW_SOURCE)].spef
} else {
  estimate_parasitics -placement
}
if {[regexp {^[4-6]_} [file tail $::env(VIEW_SOURCE)]]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

file mkdir $view_dir
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# The top places the block mirrored, but write_abstract_lef gives it no
# SYMMETRY, which allows R0 alone. X and Y are added after its CLASS.
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  set channel [open $::env(VIEW_LEF)]
  set text [read $channel]
  close $channel
  regsub {(\n  CLASS BLOCK ;\n)} $text "\\1  SYMMETRY X Y ;\n" text
  set channel [open $::env(VIEW_LEF) w]
  puts -nonewline $channel $text
  close $channel
}
