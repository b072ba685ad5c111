# Timing survey of a top database with one corner loaded, as sign-off loads
# them, on placement parasitics (clock wires at M5's resistance, as the
# clock-tree step estimates them). It reads, it judges nothing: it lists the
# violating endpoints of each kind, grouped by start and end, with the worst
# slack of each group and a histogram in 25 ps bins.
# With SURVEY_PARASITICS=extract the wires of a routed database are
# extracted with the kit's rules instead; SURVEY_PARASITICS=DIR reads
# sign-off's extraction of it (DIR/SS.spef or DIR/FF.spef). With SURVEY_LIST=FILE each
# violating endpoint is written to FILE as 'setup|hold ENDPOINT SLACK_PS',
# a setup line followed by the instances on its path, for a routed ECO.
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
# SURVEY_SDC reads another SDC of the mode, such as the one that sign-off writes
set sdc [expr {[info exists ::env(SURVEY_SDC)] ? $::env(SURVEY_SDC) : "$project/constraints/mtt_top_$::env(MODE).sdc"}]
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SURVEY_PARASITICS)] && $::env(SURVEY_PARASITICS) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} elseif {[info exists ::env(SURVEY_PARASITICS)] && [file isdirectory $::env(SURVEY_PARASITICS)]} {
  read_spef $::env(SURVEY_PARASITICS)/$code.spef
} else {
  estimate_parasitics -placement
}
read_sdc $sdc
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
puts "SURVEY mean clk arrival [format %.1f [mean_clock_arrival clk]] ps"
set list_channel ""
# SURVEY_CONSTANT_INPUTS names inputs that the mode holds constant, whose
# paths the list leaves out (the ECO's shift survey frees them, see the
# shift constraints)
set constant_inputs [expr {[info exists ::env(SURVEY_CONSTANT_INPUTS)] ? $::env(SURVEY_CONSTANT_INPUTS) : {}}]
if {[info exists ::env(SURVEY_LIST)]} {
  set list_channel [open $::env(SURVEY_LIST) w]
}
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
    if {$list_channel ne "" && [get_full_name [get_property $path startpoint]] ni $constant_inputs} {
      set line [list [dict get {min hold max setup} $side] [get_full_name [get_property $path endpoint]] $slack]
      if {$side eq "max"} {
        foreach point [get_property $path points] {
          set name [get_full_name [get_property $point pin]]
          set slash [string last / $name]
          if {$slash > 0} { lappend line [string range $name 0 [expr {$slash - 1}]] }
        }
      }
      puts $list_channel [concat [lrange $line 0 2] [lsort -unique [lrange $line 3 end]]]
    }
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
if {$list_channel ne ""} {
  close $list_channel
}
