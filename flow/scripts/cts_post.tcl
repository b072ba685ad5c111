set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
# The tree's own buffers are the flow's clock buffer (CTS_BUF_LIST), an SLVT
# BUFx12: against the RVT one it takes about a third off each stage's delay,
# and with it the insertion delay that the derates turn into port loss.
set clock_buffer [$db findMaster [lindex $::env(CTS_BUF_LIST) 0]]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# register latency with the tree built
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [::clock_arrival::measure clk] name register_pins register_means
set ::mtt_clock_corner slow
set register_latency [dict get $register_means $::mtt_clock_corner]
utl::info FLW 964 [format "clock tree: register latency %.1f ps at the %s corner" [expr {$register_latency * 1e12}] $::mtt_clock_corner]

# leaf splitting and balancing, then the slice trunk and H-tree at the top
source [file dirname [info script]]/clock_leaves.tcl
estimate_parasitics -placement
lassign [::clock_arrival::measure clk] name register_pins register_means
set register_latency [dict get $register_means $::mtt_clock_corner]
utl::info FLW 970 [format "clock tree: register latency %.1f ps after the leaf steps" [expr {$register_latency * 1e12}]]

set top_level [expr {[info exists ::mtt_slice_clock_pins] && [llength $::mtt_slice_clock_pins] > 0}]
if {$top_level} {
  source $::env(MTT_TOP_FLOW)/clock_tree.tcl
}

# SRAM clock pins, by x, and in pairs that share a pin channel:
# {pins x y} for each pair, with the pins' centre
proc sram_clock_pins {block} {
  set sram_pins {}
  foreach entry $::mtt_sram_clock_pins {
    set inst [$block findInst [lindex $entry 0]]
    lappend sram_pins [list [$inst findITerm clk] {*}[pin_centre [$inst findITerm clk]]]
  }
  return [lsort -integer -index 1 $sram_pins]
}

proc sram_pairs {block} {
  set pairs {}
  foreach {first second} [sram_clock_pins $block] {
    set members [list $first]
    if {$second ne ""} { lappend members $second }
    set x 0
    set y 0
    foreach member $members {
      incr x [lindex $member 1]
      incr y [lindex $member 2]
    }
    lappend pairs [list [lmap member $members {lindex $member 0}] \
      [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  return $pairs
}

# SRAM subtree
# In the slice the SRAMs take a tree of their own from the clock port: a trunk of buffers
# at the port, then one buffer for each pair of macros that share a pin
# channel. The trunk is lengthened until the SRAMs' latency meets the
# registers', because the tree builder balances SRAMs against the registers
# only coarsely.
# At the top the SRAMs stand far from the clock port, and hang on the
# register tree instead (sram_clock.tcl).
set port_net [[$block findBTerm clk] getNet]
if {$top_level} {
  source $::env(MTT_TOP_FLOW)/sram_clock.tcl
} else {
  set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {[$port_box yMax] + round(2.16 * $dbu)}]

  set sram_pins [sram_clock_pins $block]
  set trunk_net [clock_net $block sram_clock_trunk]
  set index 0
  foreach pair [sram_pairs $block] {
    lassign $pair members x y
    set buffer [odb::dbInst_create $block $clock_buffer "sram_clock_buffer_$index"]
    set leaf_net [clock_net $block "sram_clock_leaf_$index"]
    [$buffer findITerm A] connect $trunk_net
    [$buffer findITerm Y] connect $leaf_net
    foreach member $members {
      $member connect $leaf_net
    }
    place_at $buffer $x $y
    incr index
  }

  proc sram_latency {} {
    sta::worst_slack_cmd max
    set sum 0.0
    set count 0
    foreach entry $::mtt_sram_clock_pins {
      set pin [sta::find_pin "[lindex $entry 0]/clk"]
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      set sum [expr {$sum + [dict get $times clk $::mtt_clock_corner]}]
      incr count
    }
    return [expr {$sum / $count}]
  }

  # the trunk's last buffer stands at the centre of the pair buffers, and
  # further buffers are put in front of it at the port
  set centre_x 0
  set centre_y 0
  foreach member $sram_pins {
    incr centre_x [lindex $member 1]
    incr centre_y [lindex $member 2]
  }
  set trunk [odb::dbInst_create $block $clock_buffer sram_clock_trunk_0]
  [$trunk findITerm A] connect $port_net
  [$trunk findITerm Y] connect $trunk_net
  place_at $trunk [expr {$centre_x / [llength $sram_pins]}] [expr {$centre_y / [llength $sram_pins]}]
  set head $trunk

  # Each round adds most of the missing delay at once, at about 28 ps a buffer.
  set stage 1
  for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set sram_latency [sram_latency]
    utl::info FLW 965 [format "clock tree: SRAM latency %.1f ps with %d trunk buffers" [expr {$sram_latency * 1e12}] $stage]
    set gap [expr {$register_latency - $sram_latency}]
    if {$gap < 20e-12} { break }
    set count [expr {max(1, int(0.7 * $gap / 28e-12))}]
    for {set added 0} {$added < $count} {incr added} {
      set buffer [odb::dbInst_create $block $clock_buffer "sram_clock_trunk_$stage"]
      set net [clock_net $block "sram_clock_stage_$stage"]
      [$head findITerm A] disconnect
      [$head findITerm A] connect $net
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $net
      place_at $buffer $port_x [expr {$port_y + $stage * round(0.27 * $dbu)}]
      set head $buffer
      incr stage
    }
  }
}

# sensor clock gate at the top
if {[info exists ::mtt_sensor_gate] && $::mtt_sensor_gate ne ""} {
  source $::env(MTT_TOP_FLOW)/sensor_clock.tcl
}

# A scan lockup latch that the tree builder hangs on a branch net sees that
# net's slow edge: on the ninth pass's top a latch on a net of three loads
# across 72 um read 160.1 ps of clock-pin slew at sign-off (limit 60), and the
# tenth pass's tree put one on a net of five across 94 um. Each lockup latch
# whose clock net spans more than 20 um gets a clock buffer of its own beside it.
if {$top_level} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set lockups_buffered 0
  # insert_buffer stops with EST-0104 on parasitics older than the moves above
  estimate_parasitics -placement
  foreach inst [$block getInsts] {
    if {![string match scan_lockup* [$inst getName]]} { continue }
    set clock_net [[$inst findITerm CLK] getNet]
    set box [$clock_net getTermBBox]
    if {max([$box dx], [$box dy]) <= 20 * $dbu} { continue }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -load_pins [list "[$inst getName]/CLK"] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name lockup_clock_buffer -net_name lockup_clock_net
    incr lockups_buffered
  }
  utl::info FLW 990 "clock tree: $lockups_buffered scan lockup latches on clock nets over 20 um given a buffer of their own"

  # Registers on branch nets see those nets' slow edges too: the tenth pass's
  # route read 95.7 ps of clock-pin slew at the typical corner on two of the
  # register port's command registers on a branch net of the tree. The
  # registers of each clock net that also drives clock buffers or gates and
  # spans more than 20 um get a leaf buffer of their own at their centre
  # (clock_leaves.tcl), one for each register where they spread over more
  # than 25 um.
  proc drives_tree {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[string match clkload* [$inst getName]]} { continue }
      set master [$inst getMaster]
      if {![$master isSequential] || [string match ICG* [$master getName]]} { return 1 }
    }
    return 0
  }
  set branch_leaves 0
  set branch_registers 0
  foreach clock_net [$block getNets] {
    if {[$clock_net getSigType] ne "CLOCK" || ![drives_tree $clock_net]} { continue }
    set box [$clock_net getTermBBox]
    if {max([$box dx], [$box dy]) <= 20 * $dbu} { continue }
    set sinks {}
    foreach iterm [$clock_net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal] || ![$master isSequential] || [string match ICG* [$master getName]]
          || [string match scan_lockup* [$inst getName]] || [[$iterm getMTerm] getName] ne "CLK"} { continue }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] == 0} { continue }
    lassign [span_of $sinks] width height
    set groups [expr {max($width, $height) <= 25 * $dbu ? [list $sinks] : [lmap sink $sinks { list $sink }]}]
    foreach group $groups {
      leaf_buffer $block $clock_buffer $clock_net $group "branch_clock_leaf_$branch_leaves"
      incr branch_leaves
    }
    incr branch_registers [llength $sinks]
    utl::info FLW 993 "clock tree: [llength $sinks] registers on branch net [$clock_net getName] given [llength $groups] leaf buffers"
  }
  utl::info FLW 994 "clock tree: $branch_registers registers on branch nets over 20 um given $branch_leaves leaf buffers"
}

detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# Timing repair follows the tree here, so that the port budgets are re-read
# against the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(MTT_SDC)
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# At the top, hold repair on the unbalanced tree reached the resizer's buffer
# limit (RSZ-0060 after 12,500 buffers, with about 5,900 endpoints missing),
# which stops the stage. Hold is repaired there within 15% of the instances,
# and what remains is left for sign-off to list. The input ports alone (the
# payload bus, the AXI read data and the request port, about 1,700 bits)
# need about 100 ps each at the slow corner against their budgets' minimum
# of 0: the reference register's early latency, with the 5% derates of the
# constraints, lies about 120 ps before the capturing register's late one,
# and no common path is credited to a port. 8% stopped at 4,953 buffers.
# The kit's delay cells (HB*xp67), which the platform's *xp* pattern bars,
# are freed for the top's hold repair: with buffers alone, 9,293 hold buffers
# left the input ports 40 to 60 ps short.
# Setup is repaired with scan_en held low, as sign-off's func mode times it.
# Left free (MTT_SCAN_ENABLE_FREE, for the hold repair of shift paths), the
# scan inputs of the slices led the ninth pass's repair at -98.7 ps and the
# functional paths behind them got no repair.
proc mtt_setup_repair {} {
  set held [info exists ::env(MTT_SCAN_ENABLE_FREE)]
  if {$held} { set_case_analysis 0 [get_ports scan_en] }
  repair_timing_helper -setup
  if {$held} { unset_case_analysis [get_ports scan_en] }
}

if {$top_level} {
  mtt_setup_repair
  # In shift mode the tester drives the register port's inputs on clk, and the
  # test clock muxes clock their registers later than the mean of the clk
  # registers, which the flow's func constraints do not see: the ninth pass
  # read shift hold -151.7 ps on 163 of them at the slow corner. The flow's
  # hold repair gives those inputs that much more delay
  # (MTT_SHIFT_HOLD_EXTRA ps against reg_clk); in func their setup budget is
  # 6 ns of the 10 ns reg_clk period.
  if {[info exists ::env(MTT_SHIFT_HOLD_INPUTS)]} {
    set_input_delay {*}[at_mean_arrival reg_clk] -min -$::env(MTT_SHIFT_HOLD_EXTRA) \
      [get_ports $::env(MTT_SHIFT_HOLD_INPUTS)]
  }
  # inputs whose hold reads worse at sign-off than in the flow's estimate
  # (MTT_HOLD_EXTRA_INPUTS, MTT_HOLD_EXTRA ps more against clk)
  if {[info exists ::env(MTT_HOLD_EXTRA_INPUTS)]} {
    set_input_delay {*}[at_mean_arrival clk] -min -$::env(MTT_HOLD_EXTRA) \
      [get_ports $::env(MTT_HOLD_EXTRA_INPUTS)]
  }
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
  if {[catch {repair_timing_helper -hold -max_buffer_percent 15} message]} {
    utl::warn FLW 971 "clock tree: hold repair stopped at the buffer limit ($message)"
  }
  source $::env(MTT_TOP_FLOW)/hold_at_registers.tcl
  detailed_placement
  estimate_parasitics -placement

  # The delay cells are weak, and the global route repairs nothing at the top,
  # so slew and load are repaired here, ahead of a last hold pass. The delay
  # cells are barred again for this repair: freed, they were taken as wire
  # repeaters (346 HB1xp67 among the third build's wire buffers, one driving
  # 27.5 fF at 0.636 ns of slew on req_data[21], sign-off's worst input
  # setup path).
  set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
  set slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 20}]
  set cap_margin [expr {[info exists ::env(CAP_MARGIN)] ? $::env(CAP_MARGIN) : 20}]
  set_dont_use $hold_cells
  # nets longer than MTT_MAX_WIRE_LENGTH um get repeaters as well
  set length_limit [expr {[info exists ::env(MTT_MAX_WIRE_LENGTH)] ? [list -max_wire_length $::env(MTT_MAX_WIRE_LENGTH)] : {}}]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}$length_limit
  unset_dont_use $hold_cells
  detailed_placement
  estimate_parasitics -placement
  mtt_setup_repair
  detailed_placement
  estimate_parasitics -placement
  if {[catch {repair_timing_helper -hold -max_buffer_percent 15} message]} {
    utl::warn FLW 971 "clock tree: hold repair stopped at the buffer limit ($message)"
  }
  # In shift mode the register port's synchronizers and read data registers
  # are clocked by clk like the core side that feeds them, while the func
  # constraints time that crossing with no hold check; the tenth pass's
  # global route read shift hold -43.0 ps into the synchronizers and -58.5 ps
  # into the read data at the fast corner. Each listed pin
  # (MTT_SHIFT_HOLD_PINS) gets MTT_SHIFT_HOLD_CELLS delay cells ahead of it;
  # the crossing's bound in func is 1 ns.
  if {[info exists ::env(MTT_SHIFT_HOLD_PINS)]} {
    estimate_parasitics -placement
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach pin [get_pins $::env(MTT_SHIFT_HOLD_PINS)] {
      set pin_name [get_full_name $pin]
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      for {set k 0} {$k < $::env(MTT_SHIFT_HOLD_CELLS)} {incr k} {
        insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [list $pin] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name shift_hold -net_name shift_hold_net
      }
      utl::info FLW 991 "clock tree: $::env(MTT_SHIFT_HOLD_CELLS) delay cells ahead of $pin_name"
    }
  }
} else {
  repair_timing_helper
}
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
