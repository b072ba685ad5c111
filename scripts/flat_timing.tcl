# usage: sta -exit scripts/flat_timing.tcl, with SLICE_OUT and TOP_OUT naming
# the two levels' signoff output folders, CORNER slow or fast, MODE func or shift
set check FLAT-TIMING
source [file join [file dirname [info script]] flat_load.tcl]
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
# insertion delay and skew across the levels
# The slice port budgets leave about 160 ps for the clock offset between the
# levels (plan, Budgets), which the mean latencies of each slice copy and of
# the top's own registers are held to.
set groups {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set group top
  regexp {^(u_slice[0-3])/} $name -> group
  set inst [get_cells -of_objects $pin]
  if {[string match fakeram* [get_property $inst ref_name]]} {
    append group " SRAM"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    continue
  }
  dict lappend groups $group $arrival
}
set offset_failures 0
if {![dict exists $groups top]} {
  puts "FLAT-TIMING FAIL: no clocked register at the top"
  exit 1
}
set top_latencies [dict get $groups top]
set top_mean [expr {[tcl::mathop::+ {*}$top_latencies] / [llength $top_latencies]}]
set all_latencies {}
foreach group [lsort [dict keys $groups]] {
  set latencies [dict get $groups $group]
  lappend all_latencies {*}$latencies
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts [format "FLAT-TIMING %s %s latency %-14s %5d pins, min %.1f, mean %.1f, max %.1f ps, mean offset to the top %+.1f ps" \
    $mode $corner $group [llength $latencies] [tcl::mathfunc::min {*}$latencies] $mean [tcl::mathfunc::max {*}$latencies] [expr {$mean - $top_mean}]]
  if {[string match u_slice* $group] && ![string match *SRAM $group] && abs($mean - $top_mean) > 160.0} {
    incr offset_failures
  }
}
foreach copy {u_slice0 u_slice1 u_slice2 u_slice3} {
  if {![dict exists $groups $copy]} {
    puts "FLAT-TIMING FAIL: no clocked register in $copy"
    exit 1
  }
}
puts [format "FLAT-TIMING %s %s skew across the levels %.1f ps" $mode $corner \
  [expr {[tcl::mathfunc::max {*}$all_latencies] - [tcl::mathfunc::min {*}$all_latencies]}]]

set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "FLAT-TIMING %s %s: setup %.1f ps, hold %.1f ps, setup TNS %.1f ps" $mode $corner \
  [expr {$setup}] [expr {$hold}] [total_negative_slack -max]]
if {$setup < 0 || $hold < 0 || $offset_failures > 0} {
  puts "FLAT-TIMING FAIL"
  exit 1
}
puts "FLAT-TIMING PASS"
