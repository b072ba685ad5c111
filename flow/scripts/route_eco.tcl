# Routed ECO on a routed database. Timing is read on sign-off's parasitics of
# each corner (ECO_SPEF_DIR), clock leaves that spread too far are split,
# slew, setup and hold are repaired, and only the nets that changed are
# routed again. The routed database before the ECO is kept as
# 5_2_route_pre_eco.odb, and the ECO writes 5_2_route.odb for the flow's fill
# and final steps.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc routed_timing {} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# state before the edits, to find the nets that change
proc net_state {block} {
  set state {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# The flow's one extraction serves a single corner, so each corner reads
# sign-off's own parasitics.
foreach {corner file} {slow SS.spef fast FF.spef} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$file
}
routed_timing
set before [net_state $block]
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# clock leaves
# A leaf buffer whose registers spread over more than 40 um gave up to 250 ps
# of slew at their clock pins, against the 60 ps limit. Its registers are
# split in two along the longer side, and a copy of the buffer on the same
# input drives the second half.
set limit [expr {round(40 * $dbu)}]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 4} { continue }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $limit} { continue }
  set axis [expr {$width > $height ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [lrange $sinks [expr {[llength $sinks] / 2}] end]
  set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split"]
  set copy_net [odb::dbNet_create $block "[$net getName]_split"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach sink $half {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $copy_net
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  $copy setLocation [expr {$sum_x / [llength $half]}] [expr {$sum_y / [llength $half]}]
  $copy setPlacementStatus PLACED
  incr split
}
utl::info FLW 985 "route ECO: $split clock leaves split"

# Nets that repair changes are estimated from placement, which reads better
# than routing on this block, so setup gets a margin of 50 ps.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 50 -repair_tns 100
repair_timing -hold -hold_margin 15
detailed_placement
check_placement

# Every net whose pins or cells changed loses its wires and is routed again.
set after [net_state $block]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} { continue }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
utl::info FLW 986 "route ECO: $rerouted nets to route again"

global_route -end_incremental

# The router can stop in pin access (DRT-1231) on a pin that untouched wires
# now block. Every signal net is then routed again from a fresh global route.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter 64 -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  utl::warn FLW 987 "route ECO: detailed routing stopped ($message), so every signal net is routed again"
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route
  detailed_route {*}$route_args
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
