# Timing survey of a top database with one corner loaded, as sign-off loads
# them, on placement parasitics (clock wires at M5's resistance, as the
# clock-tree step estimates them). It reads, it judges nothing: it lists the
# violating endpoints of each kind, grouped by start and end, with the worst
# slack of each group and a histogram in 25 ps bins.
# usage: SURVEY_DB=X.odb CORNER=slow|fast MODE=func|shift openroad -exit scripts/timing_survey.tcl
set project [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set code [dict get {slow SS fast FF} $corner]
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_${code}_nldm_*.lib*] {
  if {[string match *FAKE* $library]} { continue }
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $project/views/thermal_sensor/thermal_sensor_$corner.lib
read_liberty $project/build/flow/mtt_slice/views/mtt_slice_$corner.lib
read_db $::env(SURVEY_DB)
source $platform/setRC.tcl
set_wire_rc -clock -layer [expr {[info exists ::env(MTT_CLOCK_RC_LAYER)] ? $::env(MTT_CLOCK_RC_LAYER) : "M5"}]
# The clock nets get their wire estimate only once the clocks propagate, and
# the constraints are read again after that, so that the port budgets'
# reference register is chosen on the estimated latencies.
set ::clock_tree_built 1
read_sdc $project/constraints/mtt_top_$::env(MODE).sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $project/constraints/mtt_top_$::env(MODE).sdc
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
puts "SURVEY mean clk arrival [format %.1f [mean_clock_arrival clk]] ps"
foreach side {min max} {
  set paths [find_timing_paths -path_delay $side -group_path_count 20000 -endpoint_path_count 1 -slack_max 0]
  puts "SURVEY $side: [llength $paths] violating endpoints"
  set counts {}
  set worst {}
  set bins {}
  foreach path $paths {
    regsub -all {[0-9]+} [get_full_name [get_property $path startpoint]] {N} start
    regsub -all {\[[0-9]+\]} [get_full_name [get_property $path endpoint]] {[*]} end
    regsub -all {[0-9]+} $end {N} end
    set key "[lindex [split $start /] 0] -> [lindex [split $end /] 0]"
    dict incr counts $key
    set slack [get_property $path slack]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} { dict set worst $key $slack }
    dict incr bins [expr {int(floor($slack / 25.0)) * 25}]
  }
  foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts [format "  %5d %8.1f  %s" $count [dict get $worst $key] $key]
  }
  foreach {bin count} [lsort -stride 2 -index 0 -integer $bins] {
    puts "  bin $bin ps: $count"
  }
}
