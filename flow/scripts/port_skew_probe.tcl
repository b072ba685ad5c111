# Port-skew probe: each port register's clock arrival against the mean of
# all registers, slow corner, func mode, on placement estimates (clock wires
# on CLOCK_LAYER, default M6) or the kit's extraction (EXTRACT=1); then the
# clock pins over 50 ps of slew, and with HOLD=1 the count of hold misses.
# Estimates only: sign-off's clocks check judges.
# usage: DB=4_cts.odb [CLOCK_LAYER=M5] [HOLD=1] openroad -exit -threads 2 flow/scripts/port_skew_probe.tcl
set project [file normalize [file dirname [info script]]/../..]
set platform $::env(FLOW_HOME)/platforms/asap7
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_SS_nldm_*.lib*] { read_liberty $library }
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $project/views/thermal_sensor/thermal_sensor_slow.lib
read_liberty $project/build/flow/mtt_slice/views/mtt_slice_slow.lib
read_db $::env(DB)
source $platform/setRC.tcl
set_wire_rc -clock -layer [expr {[info exists ::env(CLOCK_LAYER)] ? $::env(CLOCK_LAYER) : "M6"}]
set ::clock_tree_built 1
read_sdc $project/constraints/mtt_top_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(EXTRACT)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else { estimate_parasitics -placement }
source /opt/signoff/sdc.tcl
set lat [::clock_arrival::latencies [::clock_arrival::macros]]
source [file dirname [file normalize [info script]]]/eco_procs.tcl
set regs [port_registers]
set all {}
set port {}
dict for {pin corners} [dict get $lat clk] {
  set t [lindex [dict values $corners] 0]
  set inst [get_full_name [$pin instance]]
  lappend all $t
  if {[dict exists $regs $inst]} { lappend port [list $inst $t] }
}
set mean [expr {[tcl::mathfunc::max 0 {*}{}] + 0}]
set sum 0; foreach t $all { set sum [expr {$sum + $t}] }
set mean [expr {$sum / [llength $all]}]
puts [format "PROBE registers %d mean %.1f ps; port registers %d" [llength $all] [expr {$mean*1e12}] [llength $port]]
set bad 0; set worst {}; set groups {}
foreach e [lsort -real -index 1 $port] {
  set d [expr {([lindex $e 1] - $mean)*1e12}]
  if {abs($d) > 50} { incr bad; regsub -all {\[[0-9]+\]} [lindex $e 0] {[*]} g; dict incr groups $g }
}
foreach e [lrange [lsort -real -index 1 $port] 0 4] { puts [format "  early %s %.1f" [lindex $e 0] [expr {([lindex $e 1]-$mean)*1e12}]] }
foreach e [lrange [lsort -real -index 1 -decreasing $port] 0 4] { puts [format "  late %s %.1f" [lindex $e 0] [expr {([lindex $e 1]-$mean)*1e12}]] }
puts "PROBE port registers beyond 50 ps: $bad"
dict for {g n} $groups { puts "  group $g $n" }
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew > 50} { puts [format "PROBE clock pin %s slew %.1f" [get_full_name $pin] $slew] }
}
if {[info exists ::env(HOLD)]} {
  set n 0
  foreach pe [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] { incr n }
  puts "PROBE hold misses (slow corner, func): $n"
  report_worst_slack -min -digits 1
}
