# Routed ECO on the routed slice. Clock leaf buffers whose pins' slew, on
# placement estimates, is over ECO_CLOCK_SLEW at the slow corner are moved to
# their sinks, and only their nets are routed again. The wires are then
# extracted with the kit's rules, and cells on the setup paths that
# miss at the slow corner are then swapped to their SLVT twin. The flavours
# share one footprint and one set of pin shapes, so their wires stand as
# routed. A swap that costs an endpoint its hold margin at the fast corner is
# taken back. flow/scripts/eco_apply.tcl then puts the swaps on the routed
# database.

set eco_script_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
# ECO_SOURCE names another routed database in the results (the slice's
# second ECO starts from the first one's result).
load_design [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_2_route_pre_eco.odb"}] 5_1_grt.sdc
source $eco_script_dir/eco_procs.tcl
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

# Extraction comes after the detailed route: run before it, it left the
# router with broken connectivity on 2,858 nets.
# With ECO_SPEF_DIR, sign-off's own extraction of this database (SS.spef for
# the slow corner, FF.spef for the fast one) stands in for the estimates, and
# the constraints are read again, so that the port budgets count from this
# layout's mean arrival rather than the one the flow saw at the clock tree
# (at the top: 541.7 ps estimated there, about 350 ps on the routed wires).
# With ECO_ESTIMATE_NEW as well, the nets are estimated from placement before
# the extraction is read, so that the nets which the repairs create or change
# are estimated again as they change. Without it they fall back to wire-load
# models, which gave the second ECO's repeaters no wire at all (BUFx2
# repeaters on 80 to 146 um). The extraction then replaces every estimate:
# see ECO_SPEF_MERGE for a database whose nets it no longer matches.
if {[info exists ::env(ECO_SPEF_DIR)]} {
  set ::signoff_spef_files [dict create slow $::env(ECO_SPEF_DIR)/SS.spef fast $::env(ECO_SPEF_DIR)/FF.spef]
  set spef_files $::signoff_spef_files
  if {[info exists ::env(ECO_ESTIMATE_NEW)] && $::env(ECO_ESTIMATE_NEW)} {
    set_wire_rc -clock -layer $::env(MTT_CLOCK_RC_LAYER)
    # read_spef drops every parasitic that the session holds, estimates
    # included, so a net that the extraction lacks reads no wire at all. With
    # ECO_SPEF_MERGE, each net whose connections this database still has
    # takes sign-off's parasitics, and every other net (new, or with pins that
    # an earlier edit changed) its placement estimate, merged into one file a
    # corner by flow/scripts/spef_merge.py. A probe on the seventh pass's ECO
    # found its hold buffers' new nets read with no wire on a fresh load.
    if {[info exists ::env(ECO_SPEF_MERGE)] && $::env(ECO_SPEF_MERGE)} {
      set spef_files [merged_parasitics $spef_files]
    } else {
      estimate_parasitics -placement
    }
  }
  read_spef -corner slow [dict get $spef_files slow]
  read_spef -corner fast [dict get $spef_files fast]
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
} else {
  set_wire_rc -clock -layer $::env(MTT_CLOCK_RC_LAYER)
  estimate_parasitics -placement
}

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10.0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 6.0}]

# With ECO_SETUP_CASE (port and value pairs), setup is judged and repaired
# with those ports held, as sign-off's func mode holds them: the flow's
# constraints leave scan_en free so that shift paths get hold repair, which
# times the scan paths into the slices' scan inputs at the func period (the
# sixth build's ECO read -168.1 ps on u_slice3/scan_in[3], which sign-off,
# timing them in shift at its own period, does not list).
proc setup_case {on} {
  if {![info exists ::env(ECO_SETUP_CASE)]} { return }
  foreach {port value} $::env(ECO_SETUP_CASE) {
    if {$on} {
      set_case_analysis $value [get_ports $port]
    } else {
      unset_case_analysis [get_ports $port]
    }
  }
}

# endpoints below zero setup slack at the slow corner, with the setup case
proc setup_misses {} {
  setup_case 1
  set count [llength [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]]
  set worst_slack [worst max slow]
  setup_case 0
  return [format "setup %.1f ps slow on %d endpoints" $worst_slack $count]
}

proc setup_miss_count {} {
  setup_case 1
  set count [llength [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]]
  setup_case 0
  return $count
}

# With ECO_JUDGE_ONLY, the database (ECO_SOURCE) is only read, the way
# this script loads one, and its setup, hold and slew misses are logged. An
# ECO's session reads the nets that its repairs touch on its own estimates:
# the seventh pass's session read +0.2 ps after its setup repair, a fresh
# load of the database that it wrote -78.3 ps, and sign-off -86.1 ps after
# the route. A fresh load gives each touched net that keeps its name the
# routed parasitics of sign-off's extraction again.
if {[info exists ::env(ECO_JUDGE_ONLY)] && $::env(ECO_JUDGE_ONLY)} {
  utl::info FLW 966 [format "routed ECO, fresh load of %s: %s, hold %.1f ps slow, %.1f ps fast, %d pins over their slew limit" \
    [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_2_route_pre_eco.odb"}] \
    [setup_misses] [worst min slow] [worst min fast] [sta::max_slew_violation_count]]
  report_check_types -max_slew -violators -digits 3
  exit
}

# clock leaves
# The legalizer left some leaf buffers up to 50 um from their sinks (81 ps of
# slew at the typical corner, against 60, on sign-off's parasitics). Each leaf whose pins read over
# ECO_CLOCK_SLEW ps at the slow corner has its buffer moved to the sinks'
# centre, and the buffer's two nets lose their wires.
set clock_slew [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 50.0}]
# Only leaves are taken: nets whose loads are registers, latches and the
# tree builder's dummy loads (clkload*). A net that feeds clock gates or
# other clock buffers is part of the tree above them: the third build's ECO
# split the net feeding the fill writer's hold gates and moved a copy 38 um
# from its source, which made that branch 132 ps later.
proc clock_leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match clkload* [$inst getName]]} { continue }
    if {![$master isSequential] || [string match ICG* [$master getName]]} { return 0 }
  }
  return 1
}
set leaves {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] <= $clock_slew} { continue }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} { continue }
  set net [$iterm getNet]
  if {![clock_leaf_net $net]} { continue }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      dict set leaves [[$driver getInst] getName] [$net getName]
    }
  }
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental
set moved_nets {}
set dbu [$block getDbUnitsPerMicron]

# registers on branch nets
# With ECO_BRANCH_SINKS, a register whose clock pin reads over ECO_CLOCK_SLEW ps on a net that also
# drives clock buffers takes its clock from the leaf of the nearest of those
# buffers instead, beside registers of its own branch at the same depth (the
# fill writer's read_hold1[4] sat 50 um from its driver among 15 leaf
# buffers, 66.9 ps at the typical corner on sign-off's parasitics).
set branch_moves 0
set branch_pins [expr {[info exists ::env(ECO_BRANCH_SINKS)] && $::env(ECO_BRANCH_SINKS) ? [get_pins -hierarchical */CLK] : {}}]
foreach pin $branch_pins {
  if {[get_property $pin slew_max] <= $clock_slew} { continue }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} { continue }
  set net [$iterm getNet]
  if {$net eq "NULL" || [clock_leaf_net $net] || ![[[$iterm getInst] getMaster] isSequential]} { continue }
  lassign [$iterm getAvgXY] found x y
  set nearest NULL
  set nearest_distance -1
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || ![string match BUF* [[[$load getInst] getMaster] getName]]} { continue }
    set output [[$load getInst] findITerm Y]
    set leaf [$output getNet]
    if {$leaf eq "NULL" || ![clock_leaf_net $leaf]} { continue }
    lassign [$output getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest_distance < 0 || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq "NULL"} { continue }
  $iterm disconnect
  $iterm connect $nearest
  lappend moved_nets $net $nearest
  incr branch_moves
  utl::info FLW 965 [format "routed ECO: %s from branch net %s to leaf %s, whose buffer is %.1f um away" \
    [get_full_name $pin] [$net getName] [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
}
set clock_buffer [$db findMaster [lindex $::env(CTS_BUF_LIST) 0]]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# hold delay from a list
# ECO_HOLD_LIST names files written by scripts/timing_survey.tcl on this
# database (5_2_shift_slow.txt and 5_2_shift_fast.txt: the corner is read from
# the name), in a mode that the flow does not repair (the flow's hold repair
# reads the func constraints only). Each hold endpoint under ECO_HOLD_MARGIN
# gets a chain of ECO_HOLD_CELL buffers at its input, one for each
# ECO_HOLD_STEP ps (fast) or ECO_HOLD_STEP_SLOW ps (slow) that it lacks, so
# that the delay stands at the capturing register and not on a shared net.
# What the repairs below have added on the same endpoint in func is counted
# against it first.
set hold_cell [expr {[info exists ::env(ECO_HOLD_CELL)] ? $::env(ECO_HOLD_CELL) : "BUFx2_ASAP7_75t_R"}]
set hold_steps [dict create fast [expr {[info exists ::env(ECO_HOLD_STEP)] ? $::env(ECO_HOLD_STEP) : 8.0}] \
  slow [expr {[info exists ::env(ECO_HOLD_STEP_SLOW)] ? $::env(ECO_HOLD_STEP_SLOW) : 16.0}]]
proc endpoint_slack {name corner} {
  set path_ends [find_timing_paths -path_delay min -corner $corner -to [get_pins $name] -group_path_count 1]
  if {[llength $path_ends] == 0} { return 1e9 }
  return [expr {[[lindex $path_ends 0] slack] * 1e12}]
}
set hold_needs {}
if {[info exists ::env(ECO_HOLD_LIST)]} {
  foreach file $::env(ECO_HOLD_LIST) {
    set corner [expr {[string match *slow* [file tail $file]] ? "slow" : "fast"}]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
      lassign $line kind endpoint slack
      if {$kind ne "hold" || [string first / $endpoint] < 0} { continue }
      set need [expr {$hold_margin - $slack}]
      if {$need <= 0} { continue }
      set count [expr {int(ceil($need / [dict get $hold_steps $corner]))}]
      if {![dict exists $hold_needs $endpoint] || [lindex [dict get $hold_needs $endpoint] 2] < $count} {
        dict set hold_needs $endpoint [list $corner $need $count]
      }
    }
    close $channel
  }
}
set list_slack_before {}
dict for {endpoint entry} $hold_needs {
  dict set list_slack_before $endpoint [endpoint_slack $endpoint [lindex $entry 0]]
}

# The sensor keep-out's openings over its pins are made in the floorplan
# (flow/mtt_top/floorplan.tcl, the clock pin's among them, on M5 only 0.35 um
# above each pin). This ECO used to cut the blockages over each pin up to the
# keep-out's top, which opened tall M5 columns again: on the fourth build the
# step was found reopening all eleven columns before its full route, and it
# is gone.

# late gated branches (the top)
# The tree builder balances the branches behind clock gates only coarsely. A
# gate whose registers are spread wide takes its clock at the end of its
# tap's tree and drives a tree of its own of three or four levels: the AXI
# address registers, which stand beside their pins, were about 90 ps after
# the registers' mean in the estimate, against sign-off's port-skew bar of
# 50 ps. Taking the gate's clock one level earlier gained 13 ps and left its
# clock pin at 105 ps of slew. With ECO_GATED_LATE (ps), each clock gate
# with a port register more than that after the mean of all registers at the
# slow corner is cloned instead: its registers are halved along the longer
# side until each group has at most ECO_CLONE_SINKS (default 8) within 25 um,
# and each group gets a gate of ECO_CLONE_DRIVE (default x3) beside it, with
# the gate's enable and test inputs, clocked from the nearest net of the free
# tree that its buffer reaches 25 to 80 ps before the mean. The first group
# keeps the original gate. Buffers left without loads go. Gates of more than
# ECO_CLONE_MAX registers (default 128) are left as they are.
set gate_clones 0
set moved_net_names {}
proc sinks_below {net} {
  set sinks {}
  set buffers {}
  set work [list $net]
  while {[llength $work] > 0} {
    set work [lassign $work net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend buffers $inst
        lappend work [[$inst findITerm Y] getNet]
      } elseif {[$master isSequential]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
  }
  return [list $sinks $buffers]
}
proc gate_above {net} {
  for {set depth 0} {$depth < 10} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return $driver }
    if {![string match BUF* $master]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
proc halve {sinks limit count} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $count && max($width, $height) <= $limit} { return [list $sinks] }
  set sinks [lsort -integer -index [expr {$width > $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sinks] / 2}]
  return [concat [halve [lrange $sinks 0 [expr {$half - 1}]] $limit $count] [halve [lrange $sinks $half end] $limit $count]]
}
if {[info exists ::env(ECO_GATED_LATE)]} {
  source /opt/signoff/sdc.tcl
  lassign [::clock_arrival::measure clk] name register_pins register_means
  set overall [dict get $register_means slow]
  set clone_sinks [expr {[info exists ::env(ECO_CLONE_SINKS)] ? $::env(ECO_CLONE_SINKS) : 8}]
  set clone_drive [expr {[info exists ::env(ECO_CLONE_DRIVE)] ? $::env(ECO_CLONE_DRIVE) : "x3"}]
  # registers on port paths
  set port_registers [port_registers]
  # late gates
  set late_gates {}
  dict for {pin corners} $register_pins {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set latency [dict get $corners slow]
    set gate [gate_above $net]
    if {$gate ne ""} {
      if {$latency - $overall > $::env(ECO_GATED_LATE) * 1e-12 && [dict exists $port_registers [get_full_name [$pin instance]]]} {
        dict set late_gates [$gate getName] 1
      }
    }
  }
  # sources: nets of the free tree (no gate above them) driven by a clock
  # buffer that reaches its output 25 to 80 ps before the registers' mean,
  # with fewer than 12 loads
  set sources {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] >= 12} { continue }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [gate_above $net] ne ""} { continue }
    set pin [get_pins -quiet "[$driver getName]/Y"]
    if {$pin eq ""} { continue }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk slow]} { continue }
    set ahead [expr {($overall - [dict get $times clk slow]) * 1e12}]
    if {$ahead < 25 || $ahead > 80} { continue }
    lassign [[$driver findITerm Y] getAvgXY] found x y
    lappend sources [list [$net getName] $x $y]
  }
  utl::info FLW 982 "routed ECO: [llength $sources] nets of the free tree can clock a gate's copy"
  set clone_limit [expr {[info exists ::env(ECO_CLONE_MAX)] ? $::env(ECO_CLONE_MAX) : 128}]
  foreach gate_name [dict keys $late_gates] {
    set gate [$block findInst $gate_name]
    lassign [sinks_below [[$gate findITerm GCLK] getNet]] sinks buffers
    if {[llength $sinks] > $clone_limit} {
      utl::info FLW 981 "routed ECO: clock gate $gate_name has [llength $sinks] registers, over $clone_limit, and is not copied"
      continue
    }
    set gate_master [$gate getMaster]
    regsub {ICGx[0-9p]+(DC)?_} [$gate_master getName] "ICG${clone_drive}_" clone_master_name
    set clone_master [$db findMaster $clone_master_name]
    if {$clone_master eq "NULL"} { utl::error FLW 984 "routed ECO: no master $clone_master_name" }
    set gate_net [[$gate findITerm GCLK] getNet]
    lassign [sinks_below $gate_net] sinks buffers
    set groups [halve $sinks [expr {25 * $dbu}] $clone_sinks]
    set old_clock_net [[$gate findITerm CLK] getNet]
    set index 0
    foreach group $groups {
      set cx [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
      set best ""
      set best_distance 1e12
      foreach source $sources {
        set distance [expr {abs([lindex $source 1] - $cx) + abs([lindex $source 2] - $cy)}]
        if {$distance < $best_distance} { set best_distance $distance; set best [lindex $source 0] }
      }
      if {$best eq ""} { utl::error FLW 983 "routed ECO: no leaf net of the free tree to clock a copy of $gate_name" }
      set source_net [$block findNet $best]
      if {$index == 0} {
        set clone $gate
        $gate swapMaster $clone_master
        [$gate findITerm CLK] disconnect
        set clone_net $gate_net
      } else {
        set clone [odb::dbInst_create $block $clone_master "eco_gate_clone_$gate_clones"]
        set clone_net [odb::dbNet_create $block "eco_gate_clone_${gate_clones}_net"]
        $clone_net setSigType CLOCK
        foreach iterm [$gate getITerms] {
          set pin_name [[$iterm getMTerm] getName]
          if {$pin_name in {CLK GCLK} || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
          [$clone findITerm $pin_name] connect [$iterm getNet]
        }
        [$clone findITerm GCLK] connect $clone_net
        incr gate_clones
      }
      [$clone findITerm CLK] connect $source_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        lappend moved_net_names [[$iterm getNet] getName]
        $iterm disconnect
        $iterm connect $clone_net
      }
      set master [$clone getMaster]
      $clone setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
      $clone setPlacementStatus PLACED
      dict set leaves [$clone getName] ""
      lappend moved_net_names $best [$clone_net getName]
      utl::info FLW 985 [format "routed ECO: %s clocks %d registers at (%.1f %.1f) um from %s, %.1f um away" \
        [$clone getName] [llength $group] [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] $best [expr {$best_distance / double($dbu)}]]
      incr index
    }
    # the gate's old tree
    foreach buffer $buffers {
      foreach pin_name {A Y} {
        set net [[$buffer findITerm $pin_name] getNet]
        if {$net ne "NULL"} { lappend moved_net_names [$net getName] }
      }
      odb::dbInst_destroy $buffer
    }
    foreach net [$block getNets] {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && [$net getSigType] eq "CLOCK"} {
        odb::dbNet_destroy $net
      }
    }
    # buffers that drove only the gate
    set net $old_clock_net
    set driver [driver_of $net]
    while {$driver ne "" && [llength [$net getITerms]] == 1 && [string match BUF* [[$driver getMaster] getName]] \
      && ![string match clock_tap* [$driver getName]]} {
      set up [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $up
      set driver [driver_of $net]
    }
    lappend moved_net_names [$net getName]
  }
  utl::info FLW 986 "routed ECO: [dict size $late_gates] late clock gates, $gate_clones copies"
}

# With ECO_LEAF_SPLIT, a leaf of more than 10 registers or wider than 25 um
# is halved along its longer side until each part meets both, as the
# clock-tree step does; the copy takes the buffer's input and stands at its
# half's centre.
set ::leaf_split 0
proc leaf_split {block master name} {
  set limit [expr {25 * [$block getDbUnitsPerMicron]}]
  set work [list $name]
  set made {}
  while {[llength $work] > 0} {
    set work [lassign $work name]
    set buffer [$block findInst $name]
    set net [[$buffer findITerm Y] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= 10 && max($width, $height) <= $limit} { continue }
    set sinks [lsort -integer -index [expr {$width > $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sinks] / 2}]
    set copy_name "eco_leaf_split_$::leaf_split"
    incr ::leaf_split
    set copy [odb::dbInst_create $block $master $copy_name]
    set copy_net [odb::dbNet_create $block "${copy_name}_net"]
    $copy_net setSigType CLOCK
    foreach sink [lrange $sinks $half end] {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $copy_net
    }
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach sink [lrange $sinks $half end] {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    $copy setLocation [expr {$sum_x / ([llength $sinks] - $half)}] [expr {$sum_y / ([llength $sinks] - $half)}]
    $copy setPlacementStatus PLACED
    lappend made $copy_name
    lappend work $name $copy_name
  }
  return $made
}

dict for {name net_name} $leaves {
  if {$net_name eq ""} { continue }
  # a buffer that the gate moves removed
  set buffer [$block findInst $name]
  set net [$block findNet $net_name]
  if {$buffer eq "NULL" || $net eq "NULL"} {
    dict unset leaves $name
    continue
  }
  if {[info exists ::env(ECO_LEAF_SPLIT)] && $::env(ECO_LEAF_SPLIT)} {
    foreach copy [leaf_split $block $clock_buffer $name] {
      dict set leaves $copy ""
      utl::info FLW 987 "routed ECO: leaf $name split, copy $copy"
    }
  }
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  set master [$buffer getMaster]
  set x [expr {$sum_x / $sinks - [$master getWidth] / 2}]
  set y [expr {$sum_y / $sinks - [$master getHeight] / 2}]
  utl::info FLW 993 [format "routed ECO: leaf %s with %d sinks moved from (%.2f %.2f) to (%.2f %.2f) um" $name $sinks \
    [expr {[lindex [$buffer getLocation] 0] / 1000.0}] [expr {[lindex [$buffer getLocation] 1] / 1000.0}] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend moved_nets $net [[$buffer findITerm A] getNet]
}

# With ECO_SPEF_MERGE, the parasitics are read again once the clock moves
# have changed connections: after a register's clock pin had moved from a
# branch net to a leaf (ECO_BRANCH_SINKS), the first repair that followed
# stopped with EST-0104 (inconsistent parasitics state) on the eighth
# pass's top, whose moved nets still held the extraction's networks.
if {[info exists ::env(ECO_SPEF_MERGE)] && $::env(ECO_SPEF_MERGE) && [info exists ::signoff_spef_files] \
  && [llength $moved_nets] + $branch_moves > 0} {
  set merged [merged_parasitics $::signoff_spef_files]
  read_spef -corner slow [dict get $merged slow]
  read_spef -corner fast [dict get $merged fast]
}

# repairs on sign-off's parasitics (the top)
# At the top the flow's placement estimates read the clock about 190 ps
# slower and the signal wires lighter than sign-off's extraction of the
# routed database, which found 1,746 pins over the slew limit (the scan
# enable's tree among them), setup -132 ps and hold misses on 309 to 511
# endpoints. With ECO_REPAIR (any of ports, slew, design, setup, chains, hold, in that order) and
# ECO_SPEF_DIR, repair_design, repair_timing -setup and repair_timing -hold
# run on sign-off's parasitics, without pin swaps, gate cloning or buffer
# removal, which would change routed connections. New and resized cells are
# legalized with the moved ones, and every net that they touch is routed
# again; a change of flavour alone keeps its wires.
proc instance_masters {block} {
  set masters {}
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  return $masters
}
if {[info exists ::env(ECO_REPAIR)] && [llength $::env(ECO_REPAIR)] > 0} {
  set before [instance_masters $block]
  utl::info FLW 978 [format "routed ECO: before repair, %s, hold %.1f ps slow, %.1f ps fast" \
    [setup_misses] [worst min slow] [worst min fast]]
  # The flow's barred cells are barred again in every loaded library, the
  # delay cells among them: the third build's ECO took HB1xp67 as wire
  # repeaters (one drove 27.5 fF at 0.636 ns of slew on req_data[21]).
  foreach pattern [concat $::env(DONT_USE_CELLS) {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}] {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells] > 0} { set_dont_use $cells }
  }
  foreach repair $::env(ECO_REPAIR) {
    switch $repair {
      design {
        # ECO_SLEW_MARGIN (percent, default 10) and ECO_MAX_FANOUT: repair_design
        # finds its misses on sign-off's parasitics but sizes its buffering on
        # its own estimates, which read the routed slew of long and
        # high-fanout nets about half as high (192 against 426 ps on the
        # scan enable's branch place26041, fourth build).
        set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10}]
  # The rounds stop once the worst setup slack reads at least
  # ECO_ROUND_SETUP ps and hold at least ECO_ROUND_HOLD ps at both corners:
  # the new cells' legalization and the hold buffers from lists, which come
  # after the rounds, cost the seventh pass's worst path another 14 ps
  # (-9.5 ps in the last round, -23.6 ps on a fresh load of the result).
  set round_setup [expr {[info exists ::env(ECO_ROUND_SETUP)] ? $::env(ECO_ROUND_SETUP) : 0.0}]
  set round_hold [expr {[info exists ::env(ECO_ROUND_HOLD)] ? $::env(ECO_ROUND_HOLD) : 0.0}]
        if {[info exists ::env(ECO_MAX_FANOUT)]} { set_max_fanout $::env(ECO_MAX_FANOUT) [current_design] }
        repair_design -slew_margin $slew_margin -cap_margin 10
      }
      setup {
        setup_case 1
        # With ECO_SETUP_RESTRUCTURE (the top, whose ECO routes every net
        # again), gate cloning and pin swaps are allowed too.
        if {[info exists ::env(ECO_SETUP_RESTRUCTURE)] && $::env(ECO_SETUP_RESTRUCTURE)} {
          repair_timing -setup -setup_margin [expr {$setup_margin * 1e-12}] -skip_buffer_removal
        } else {
          repair_timing -setup -setup_margin [expr {$setup_margin * 1e-12}] -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
        }
        setup_case 0
      }
      slew { source [file join $eco_script_dir eco_slew.tcl] }
      chains {
        setup_case 1
        source [file join $eco_script_dir eco_chains.tcl]
        setup_case 0
      }
      ports { source [file join $eco_script_dir eco_ports.tcl] }
      hold { repair_timing -hold -hold_margin [expr {$hold_margin * 1e-12}] -max_buffer_percent 5 }
      default { utl::error FLW 977 "routed ECO: no repair $repair" }
    }
    utl::info FLW 979 [format "routed ECO: after repair %s, %s, hold %.1f ps slow, %.1f ps fast" \
      $repair [setup_misses] [worst min slow] [worst min fast]]
  }
  # With ECO_SPEF_MERGE and ECO_REPAIR_ROUNDS, the repairs are judged again on
  # merged parasitics (sign-off's on every net whose connections stand,
  # estimates on the rest), and design, setup and hold repair, as far as
  # ECO_REPAIR names them, run again while that reading misses, up to
  # ECO_REPAIR_ROUNDS readings. The repairs estimate each net that they touch
  # from placement, and a resized driver's net then reads lighter than its
  # routed wire: on the seventh pass's ECO, a second edit read +0.5 ps after
  # its setup repair and -47.9 ps on a fresh load of what it wrote. Rerun on
  # that ECO (ECO_REPAIR_ROUNDS=4), the readings went -78.3, -47.9, -28.1
  # and -9.5 ps.
  set rounds [expr {[info exists ::env(ECO_REPAIR_ROUNDS)] ? $::env(ECO_REPAIR_ROUNDS) : 0}]
  set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10}]
  if {[info exists ::env(ECO_SPEF_MERGE)] && $::env(ECO_SPEF_MERGE) && [info exists ::signoff_spef_files]} {
    for {set round 1} {$round <= $rounds} {incr round} {
      set merged [merged_parasitics $::signoff_spef_files]
      read_spef -corner slow [dict get $merged slow]
      read_spef -corner fast [dict get $merged fast]
      setup_case 1
      set setup_worst [worst max slow]
      setup_case 0
      set hold_slow [worst min slow]
      set hold_fast [worst min fast]
      utl::info FLW 957 [format "routed ECO: reading %d on merged parasitics, %s, hold %.1f ps slow, %.1f ps fast" \
        $round [setup_misses] $hold_slow $hold_fast]
      if {$setup_worst >= $round_setup && min($hold_slow, $hold_fast) >= $round_hold} { break }
      if {$round == $rounds} { break }
      foreach repair $::env(ECO_REPAIR) {
        switch $repair {
          design { repair_design -slew_margin $slew_margin -cap_margin 10 }
          setup {
            setup_case 1
            repair_timing -setup -setup_margin [expr {$setup_margin * 1e-12}] -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
            setup_case 0
          }
          hold { repair_timing -hold -hold_margin [expr {$hold_margin * 1e-12}] -max_buffer_percent 5 }
        }
      }
    }
  }
  set added 0
  set resized 0
  set swapped_flavour 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      set was [dict get $before $name]
      set now [[$inst getMaster] getName]
      if {$was eq $now} { continue }
      # a swap between flavours keeps the footprint and the pin shapes
      regsub {_ASAP7_75t_(R|L|SL)$} $was {} was_base
      regsub {_ASAP7_75t_(R|L|SL)$} $now {} now_base
      if {$was_base eq $now_base} { incr swapped_flavour; continue }
      incr resized
    } else {
      incr added
    }
    dict set leaves $name ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend moved_net_names [[$iterm getNet] getName]
      }
    }
  }
  utl::info FLW 976 "routed ECO: repairs added $added cells, resized $resized and changed the flavour of $swapped_flavour"
}

set hold_buffers {}
set index 0
dict for {endpoint entry} $hold_needs {
  lassign $entry corner need
  set gained [expr {[endpoint_slack $endpoint $corner] - [dict get $list_slack_before $endpoint]}]
  set need [expr {$need - max(0, $gained)}]
  if {$need <= 0} { continue }
  set count [expr {int(ceil($need / [dict get $hold_steps $corner]))}]
  set pin [get_pins $endpoint]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  lappend moved_nets [$iterm getNet]
  for {set step 0} {$step < $count} {incr step} {
    # insert_buffer appends a number to each name given
    set buffer [insert_buffer -buffer_cell $hold_cell -load_pins [list $endpoint] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index]
    lappend hold_buffers [get_full_name $buffer]
    incr index
  }
  utl::info FLW 995 [format "routed ECO: %d x %s before %s (hold %.1f ps short of the %.1f ps margin at the %s corner)" \
    $count $hold_cell $endpoint $need $hold_margin $corner]
}
foreach name $hold_buffers {
  dict set leaves $name ""
}

if {[llength $moved_nets] + [llength $moved_net_names] > 0} {
  # only the moved buffers are legalized
  legalize_only $block $leaves
  foreach net [lsort -unique $moved_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach name [lsort -unique $moved_net_names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# With ECO_NEIGHBOUR_REACH (um), the nets of the cells beside each new or
# moved cell are routed again too (flow/scripts/eco_neighbours.tcl).
if {[info exists ::env(ECO_NEIGHBOUR_REACH)] && $::env(ECO_NEIGHBOUR_REACH) > 0} {
  source [file join $eco_script_dir eco_neighbours.tcl]
  set rows [eco_rows $block]
  set reach_dbu [expr {int($::env(ECO_NEIGHBOUR_REACH) * $dbu)}]
  set neighbour_nets {}
  dict for {name unused} $leaves {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend neighbour_nets {*}[eco_row_neighbour_nets $block $rows $inst $reach_dbu]
    }
  }
  set neighbour_nets [lsort -unique $neighbour_nets]
  set destroyed [eco_destroy_wires $block $neighbour_nets]
  lappend moved_net_names {*}$neighbour_nets
  utl::info FLW 973 "routed ECO: wires of $destroyed nets of cells within $::env(ECO_NEIGHBOUR_REACH) um of a new or moved cell in its row taken up"
}

# With ECO_DRY_RUN, the edits are judged on placement estimates, nothing is
# routed, and the edited database is written as 5_2_eco_dry.odb, for a probe.
if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)} {
  estimate_parasitics -placement
  if {[info exists ::env(ECO_GATED_LATE)]} {
    lassign [::clock_arrival::measure clk] name register_pins register_means
    utl::info FLW 988 [format "routed ECO, dry run: register mean %.1f ps" [expr {[dict get $register_means slow] * 1e12}]]
  }
  set worst 0
  set over 0
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew > $clock_slew} { incr over }
    set worst [expr {max($worst, $slew)}]
  }
  utl::info FLW 989 [format "routed ECO, dry run: %d clock pins over %.1f ps, worst %.1f ps" $over $clock_slew $worst]
  write_db $::env(RESULTS_DIR)/5_2_eco_dry.odb
  exit
}
global_route -end_incremental
# With ECO_ROUTE_SEPARATE, the edited database is written before the
# detailed route, which flow/scripts/eco_route.tcl runs as a stage of its own
# that can be run again from it.
if {[info exists ::env(ECO_ROUTE_SEPARATE)] && $::env(ECO_ROUTE_SEPARATE)} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_eco_placed.odb
  utl::info FLW 972 "routed ECO: [dict size $leaves] cells placed again, [llength $hold_buffers] hold buffers from lists, [llength [lsort -unique [concat $moved_nets $moved_net_names]]] nets to route again; written before the detailed route"
  exit
}
if {[llength $moved_nets] + [llength $moved_net_names] > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# The extraction leaves the wires in a state that the database can't keep
# (a database written after it had 1,548 open nets), so the routed database
# is written first, and the swaps are written out for flow/scripts/eco_apply.tcl.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_leaves.odb
utl::info FLW 994 "routed ECO: [dict size $leaves] cells placed again, [llength $hold_buffers] hold buffers from lists, [llength [lsort -unique [concat $moved_nets $moved_net_names]]] nets routed again"

# With ECO_VT_SWAP=0 (the top, whose repairs ran on sign-off's parasitics),
# the swaps on the flow's own extraction are left out.
if {[info exists ::env(ECO_VT_SWAP)] && !$::env(ECO_VT_SWAP)} {
  close [open $::env(RESULTS_DIR)/5_2_vt_swaps.txt w]
  utl::info FLW 975 "routed ECO: no Vt swaps on the flow's extraction"
  exit
}
extract 5_2_eco


set original_masters {}
foreach inst [$block getInsts] {
  dict set original_masters [$inst getName] [[$inst getMaster] getName]
}

utl::info FLW 990 [format "Vt ECO: before, setup %.1f ps slow, hold %.1f ps slow, %.1f ps fast" \
  [worst max slow] [worst min slow] [worst min fast]]
report_tns -digits 1
set hold_before [hold_misses $hold_margin]

set swapped 0
set taken_back 0
for {set round 0} {$round < 20} {incr round} {
  set path_ends [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max [expr {$setup_margin * 1e-12}]]
  if {[llength $path_ends] == 0} { break }

  # every cell on each failing path, the launching flop included
  set round_swaps [swap_paths_to_slvt $path_ends any_cell]
  if {[dict size $round_swaps] == 0} { break }

  # swaps on paths that now miss hold go back
  lassign [take_back_hold $round_swaps $hold_margin $hold_before] round_swaps taken
  incr taken_back $taken
  incr swapped [dict size $round_swaps]
  utl::info FLW 991 [format "Vt ECO: round %d, %d cells to SLVT, %d taken back, setup %.1f ps" \
    $round [dict size $round_swaps] $taken_back [worst max slow]]
  if {[dict size $round_swaps] == 0} { break }
}

utl::info FLW 992 [format "Vt ECO: %d cells to SLVT, %d taken back; setup %.1f ps slow, hold %.1f ps slow, %.1f ps fast" \
  $swapped $taken_back [worst max slow] [worst min slow] [worst min fast]]
report_tns -digits 1

set channel [open $::env(RESULTS_DIR)/5_2_vt_swaps.txt w]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_SL $name] && [dict exists $original_masters [$inst getName]] \
    && [dict get $original_masters [$inst getName]] ne $name} {
    puts $channel "[$inst getName] $name"
  }
}
close $channel
