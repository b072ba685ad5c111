# Clock estimate calibration: the registers' clock arrival at the slow corner
# in func mode, from placement estimates with the clock wires on each layer
# of LAYERS (default M6 M5 M4), and from SPEF where it is given, for every
# clock pin, then the mean of each clock gate's registers ("free" for those
# behind no gate). Output lines start with PROBE and BRANCH.
# usage: DB=6_final.odb [SPEF=SS.spef] [LAYERS="M6 M5"] \
#   openroad -exit -threads 2 flow/scripts/clock_calibration.tcl
set project [file normalize [file dirname [info script]]/../..]
set platform $::env(FLOW_HOME)/platforms/asap7
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_SS_nldm_*.lib*] { read_liberty $library }
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $project/views/thermal_sensor/thermal_sensor_slow.lib
read_liberty $project/build/flow/mtt_slice/views/mtt_slice_slow.lib
read_db $::env(DB)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $project/constraints/mtt_top_func.sdc
set_propagated_clock [all_clocks]
set pins [get_pins -hierarchical */CLK]
set names [lmap p $pins {get_full_name $p}]
proc gate_of {pin} {
  # nearest clock gate up the clock path, by walking drivers in odb
  set it [sta::sta_to_db_pin $pin]
  for {set i 0} {$i < 12} {incr i} {
    set net [$it getNet]
    if {$net eq "NULL"} { return free }
    set drv ""
    foreach t [$net getITerms] { if {[$t isOutputSignal]} { set drv [$t getInst] } }
    if {$drv eq ""} { return free }
    set m [[$drv getMaster] getName]
    if {[string match ICG* $m]} { return [$drv getName] }
    set it [$drv findITerm A]
    if {$it eq "NULL"} { return free }
  }
  return free
}
set gates {}
foreach p $pins { lappend gates [gate_of $p] }
proc measure {label} {
  global pins names gates result
  set sum 0.0; set n 0
  set lat {}
  foreach p $pins {
    set a [get_property $p arrival_max_rise]
    if {$a eq "" || $a eq "INF"} { lappend lat "" ; continue }
    lappend lat $a
    set sum [expr {$sum + $a}]; incr n
  }
  dict set result $label $lat
  puts [format "PROBE %s: %d clock pins, mean %.1f ps" $label $n [expr {$sum / $n}]]
}
set layers [expr {[info exists ::env(LAYERS)] ? $::env(LAYERS) : {M6 M5 M4}}]
foreach layer $layers {
  set_wire_rc -clock -layer $layer
  estimate_parasitics -placement
  measure est_$layer
}
if {[info exists ::env(SPEF)]} { read_spef $::env(SPEF); measure spef }
# per gate branch: mean of each
set branch {}
foreach g $gates i [lsearch -all $gates *] {
  foreach label [dict keys $result] {
    set v [lindex [dict get $result $label] $i]
    if {$v eq ""} continue
    dict lappend branch $g $label $v
  }
}
set rows {}
dict for {g entries} $branch {
  set s {}
  foreach {label v} $entries { dict lappend s $label $v }
  set line [format "%-60s %5d" $g [llength [lindex [dict values $s] 0]]]
  foreach label [dict keys $result] {
    set vs [dict get $s $label]
    append line [format " %s %.1f" $label [expr {[tcl::mathop::+ {*}$vs] / [llength $vs]}]]
  }
  lappend rows $line
}
foreach r [lsort $rows] { puts "BRANCH $r" }
