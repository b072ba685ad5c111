# Closing ECO of the routed top, on sign-off's own parasitics
# (CLOSE_ECO_SPEF_DIR/SS.spef and FF.spef, from a slack run of sign-off on
# CLOSE_ECO_SOURCE). It takes up the misses that the flow's estimates at the
# tree step do not see, each by the smallest edit that answers it:
#
# - a clock buffer that drives only registers, stands over CLOSE_CLOCK_REACH
#   um from their centre and gives one of them over CLOSE_CLOCK_SLEW ps of
#   slew at the slow corner is moved to that centre (clock-pin slew);
# - a register on a port path whose clock arrives over CLOSE_PORT_SKEW ps
#   before the registers' mean at either corner gets a chain of the tree's
#   buffers at its clock pin; one that arrives over CLOSE_PORT_SKEW ps after
#   it has its leaf buffer fed from a higher level of the same branch, the
#   last level through a buffer of its own where the whole level would take
#   more setup than the paths that its registers capture can give (port
#   skew);
# - single-load nets over the slew limit get repeaters on the line from
#   their driver (flow/scripts/eco_slew.tcl), then repair_design takes the
#   rest (data slew);
# - each hold endpoint under its margin at the fast corner, in func (scan_en
#   held low) or shift (scan_en held high), gets a chain of CLOSE_HOLD_CELL
#   buffers at its input, so that the delay stands at the capturing register
#   only.
#
# The edits are judged on merged parasitics (sign-off's on each net whose
# connections stand, placement estimates on the rest), hold is repaired
# again while that reading misses, and the new and moved cells alone are
# legalized. Writes 5_2_eco_placed.odb for flow/scripts/eco_route.tcl.
set eco_script_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOSE_ECO_SOURCE) 5_1_grt.sdc
source $eco_script_dir/eco_procs.tcl
source $eco_script_dir/eco_neighbours.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set clock_reach [setting CLOSE_CLOCK_REACH 25]
set clock_slew [setting CLOSE_CLOCK_SLEW 55]
set port_skew [setting CLOSE_PORT_SKEW 45]
set port_target [setting CLOSE_PORT_TARGET 25]
set hold_margin [setting CLOSE_HOLD_MARGIN 4]
set macro_hold_margin [setting CLOSE_HOLD_MACRO_MARGIN 14]
set hold_cell [setting CLOSE_HOLD_CELL BUFx2_ASAP7_75t_R]
set hold_step [setting CLOSE_HOLD_STEP 8]
set hold_step_slow [setting CLOSE_HOLD_STEP_SLOW 18]
set setup_keep [setting CLOSE_SETUP_KEEP 20]
set hold_rounds [setting CLOSE_HOLD_ROUNDS 3]
set clock_buffer [lindex $::env(CTS_BUF_LIST) 0]
set clock_step [setting CLOSE_CLOCK_STEP 20]

# The flow's barred cells stay barred, the delay cells among them.
foreach pattern [concat $::env(DONT_USE_CELLS) {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}] {
  set cells [get_lib_cells -quiet */$pattern]
  if {[llength $cells] > 0} { set_dont_use $cells }
}

set_wire_rc -clock -layer $::env(MTT_CLOCK_RC_LAYER)
set signoff_spef [dict create slow $::env(CLOSE_ECO_SPEF_DIR)/SS.spef fast $::env(CLOSE_ECO_SPEF_DIR)/FF.spef]
proc read_parasitics {files} {
  read_spef -corner slow [dict get $files slow]
  read_spef -corner fast [dict get $files fast]
  # port budgets count from this layout's mean arrival
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
read_parasitics $signoff_spef
source /opt/signoff/sdc.tcl

proc scan_case {value} {
  if {$value eq "free"} {
    unset_case_analysis [get_ports scan_en]
  } else {
    set_case_analysis $value [get_ports scan_en]
  }
}

# {pin {corner ps from the mean}} for the port registers' clock pins, as
# sign-off measures them (midway between early and late, against the mean
# of all registers)
proc port_offsets {registers} {
  lassign [::clock_arrival::measure clk] name pins means
  set offsets {}
  dict for {pin corners} $pins {
    if {![dict exists $registers [get_full_name [$pin instance]]]} { continue }
    dict for {corner time} $corners {
      dict set offsets [get_full_name $pin] $corner [expr {($time - [dict get $means $corner]) * 1e12}]
    }
  }
  return $offsets
}

# hold endpoints under their margin at the fast corner in func and shift,
# as {pin {need_ps launched_from_a_macro}} (find_timing_paths takes
# -slack_max in the session's unit, ps)
proc hold_needs {} {
  set needs {}
  foreach value {0 1} {
    scan_case $value
    foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max $::macro_hold_margin] {
      set pin [get_full_name [$path_end pin]]
      set start [get_full_name [get_property $path_end startpoint]]
      set from_macro 0
      if {[string first / $start] > 0} {
        set start_iterm [sta::sta_to_db_pin [get_pins $start]]
        set from_macro [[[$start_iterm getInst] getMaster] isBlock]
      }
      set margin [expr {$from_macro ? $::macro_hold_margin : $::hold_margin}]
      set need [expr {$margin - [$path_end slack] * 1e12}]
      if {$need <= 0} { continue }
      if {![dict exists $needs $pin] || [lindex [dict get $needs $pin] 0] < $need} {
        dict set needs $pin [list $need $from_macro]
      }
    }
  }
  scan_case free
  return $needs
}

# setup slack in ps at the slow corner with scan_en held low, by pin
proc setup_slacks {pins} {
  scan_case 0
  set slacks {}
  foreach pin $pins {
    set path_ends [find_timing_paths -path_delay max -corner slow -to [get_pins $pin] -group_path_count 1]
    dict set slacks $pin [expr {[llength $path_ends] == 0 ? 1e9 : [[lindex $path_ends 0] slack] * 1e12}]
  }
  scan_case free
  return $slacks
}

# {instance/pin slew_ps} for the registers' clock pins, by database names
proc clock_pin_slews {} {
  set slews {}
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    set iterm [sta::sta_to_db_pin $pin]
    if {$slew ne "" && $iterm ne "" && $iterm ne "NULL"} {
      dict set slews "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $slew
    }
  }
  return $slews
}

# the worst path of one kind at one corner, as slack, startpoint and endpoint
proc worst_path {kind corner} {
  set path_ends [find_timing_paths -path_delay $kind -corner $corner -sort_by_slack -group_path_count 1]
  if {[llength $path_ends] == 0} { return "none" }
  set path_end [lindex $path_ends 0]
  return [format "%.1f ps from %s to %s" [expr {[$path_end slack] * 1e12}] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [$path_end pin]]]
}

# one reading: setup (scan_en low) at the slow corner, hold at the fast
# corner in func and shift, slew misses, clock-pin slew and port skew
proc reading {tag registers} {
  scan_case 0
  set setup [worst max slow]
  set hold_func [worst min fast]
  set hold_func_slow [worst min slow]
  utl::info FLW 953 "closing ECO, $tag: worst setup [worst_path max slow]; worst hold in func [worst_path min fast]"
  scan_case 1
  set hold_shift [worst min fast]
  utl::info FLW 954 "closing ECO, $tag: worst hold in shift [worst_path min fast]"
  scan_case free
  set worst_clock 0
  dict for {pin slew} [clock_pin_slews] { set worst_clock [expr {max($worst_clock, $slew)}] }
  set worst_offset 0
  set worst_pin ""
  dict for {pin corners} [port_offsets $registers] {
    dict for {corner offset} $corners {
      if {abs($offset) > abs($worst_offset)} { set worst_offset $offset; set worst_pin "$pin ($corner)" }
    }
  }
  utl::info FLW 940 [format "closing ECO, %s: setup %.1f ps slow; hold %.1f ps fast and %.1f ps slow in func, %.1f ps fast in shift; %d pins over their slew limit; clock-pin slew up to %.1f ps slow; port skew up to %+.1f ps on %s" \
    $tag $setup $hold_func $hold_func_slow $hold_shift [sta::max_slew_violation_count] $worst_clock $worst_offset $worst_pin]
}

# With CLOSE_ECO_JUDGE, the database (CLOSE_ECO_SOURCE, the edit's result)
# is only read: every net that has no wire (new, changed, moved or a
# neighbour's, all to be routed again) takes its placement estimate, the rest
# sign-off's parasitics, and the misses are logged.
if {[setting CLOSE_ECO_JUDGE 0]} {
  foreach net [$block getNets] {
    # port and clock nets are left to the matching of their connections: on
    # the eleventh pass's ECO, seven port nets without wires (axi_rid[0] the
    # first) and one clock net of the H-tree (clock_h3_128689_net) had no
    # placement estimate either, and the merge stops on such a net
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getBTerms]] == 0} {
      dict set ::eco_estimate_nets [$net getName] 1
    }
  }
  read_parasitics [merged_parasitics $signoff_spef]
  reading "fresh load of $::env(CLOSE_ECO_SOURCE), [dict size $::eco_estimate_nets] nets without wires estimated" [port_registers]
  report_check_types -max_slew -violators -digits 3
  exit
}

set registers [port_registers]
utl::info FLW 941 "closing ECO: [dict size $registers] registers on port paths"
reading "before" $registers

source $::env(FASTROUTE_TCL)
global_route -start_incremental
# cells placed again and nets to route again
set placed_again {}
set moved_net_names {}
proc touch_inst {inst} {
  dict set ::placed_again [$inst getName] 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend ::moved_net_names [$net getName] }
  }
}
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# clock buffers far from their registers
# The tree builder's repair of long clock wires puts its buffer near the
# wire's driver: the eleventh pass's tree hung two of the register port's
# command registers on a BUFx6f 76 um away from them (102.0 ps of clock-pin
# slew at typical in sign-off, against 60).
set slews [clock_pin_slews]
set clock_moves 0
set clock_move_list {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set driver [driver_iterm $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { continue }
  set sinks {}
  set only_registers 1
  set worst 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} { continue }
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} { set only_registers 0; break }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $x $y]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $slews $name]} { set worst [expr {max($worst, [dict get $slews $name])}] }
  }
  if {!$only_registers || [llength $sinks] == 0 || $worst <= $clock_slew} { continue }
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / [llength $sinks]}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
  lassign [$driver getAvgXY] found driver_x driver_y
  set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
  if {$distance <= $clock_reach} { continue }
  lappend clock_move_list [list [$driver getInst] $x $y $net]
  incr clock_moves
  utl::info FLW 942 [format "closing ECO: clock buffer %s to move %.1f um to its %d registers (%.1f ps of clock-pin slew at the slow corner)" \
    [[$driver getInst] getName] $distance [llength $sinks] $worst]
}
utl::info FLW 943 "closing ECO: $clock_moves clock buffers to move to their registers"

# port skew
# Early port registers are taken by clock net: the registers of one net
# that arrive over CLOSE_PORT_SKEW ps before the mean get the tree's
# buffers, one at a time at their centre, until the earliest of them reads
# within CLOSE_PORT_TARGET ps of the mean at the slow corner. The AXI
# reader's rlast was alone on a copy of a clock gate, with no tree below
# it, 82.9 ps before the mean at the slow corner.
set offsets [port_offsets $registers]
set delay_index 0
set lifted 0
set lifted_leaves {}
set early_groups {}
dict for {pin corners} $offsets {
  set early [expr {min([dict get $corners slow], [dict get $corners fast])}]
  if {$early < -$port_skew} {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    dict lappend early_groups [[$iterm getNet] getName] $pin
  }
}
# worst setup slack in ps at the slow corner (scan_en low) of the paths
# that the registers of these clock pins launch
# (each output pin's worst slack: find_timing_paths -from these clock
# pins stopped the timer with signal 11)
proc launch_slack {pins} {
  scan_case 0
  set worst 1e9
  foreach pin $pins {
    foreach output [get_pins -of_objects [get_cells [pin_instance [get_pins $pin]]]] {
      if {[get_property $output direction] ne "output"} { continue }
      set slack [get_property $output slack_max]
      if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
    }
  }
  scan_case free
  return $worst
}
proc earliest {pins} {
  set found {}
  foreach pin $pins { dict set found [pin_instance [get_pins $pin]] 1 }
  set worst 1e9
  dict for {pin corners} [port_offsets $found] { set worst [expr {min($worst, [dict get $corners slow])}] }
  return $worst
}
dict for {net_name pins} $early_groups {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu)}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu)}]
  set before [earliest $pins]
  set count 0
  # a later clock costs the paths that these registers launch about
  # CLOSE_CLOCK_STEP ps at the slow corner for each buffer
  set launched [launch_slack $pins]
  while {[earliest $pins] < -$port_target && $count < 6 && $launched - $clock_step >= $setup_keep} {
    set buffer [insert_buffer -buffer_cell $clock_buffer -load_pins $pins -location [list $x $y] \
      -buffer_name close_clock_delay_$delay_index -net_name close_clock_delay_net_$delay_index]
    set inst [$block findInst [get_full_name $buffer]]
    [[$inst findITerm Y] getNet] setSigType CLOCK
    touch_inst $inst
    incr delay_index
    incr count
    set launched [launch_slack $pins]
  }
  utl::info FLW 944 [format "closing ECO: %d port registers on %s from %+.1f ps at the slow corner, %d clock buffers at their centre; now %+.1f ps, setup of their paths %.1f ps" \
    [llength $pins] $net_name $before $count [earliest $pins] $launched]
}
# A register at the far end of a long branch: the fill station's
# fill_index[1], 80.1 ps after the mean at the slow corner, whose leaf
# buffer stands about 100 um from the branch's driver. The leaf buffer is
# fed from the input net of the buffer above it, as many levels up as NEED
# (ps) asks for in the buffers' delays at the slow corner, never past a
# clock gate. Returns the levels.
proc lift_leaf {pin need} {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set leaf [driver_iterm [$iterm getNet]]
  if {$leaf ne "NULL" && [dict exists $::lifted_leaves [[$leaf getInst] getName]]} { return 0 }
  if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} {
    utl::warn FLW 945 "closing ECO: $pin has no leaf buffer to feed from higher up"
    return 0
  }
  set leaf_input [[$leaf getInst] findITerm A]
  set old_net [$leaf_input getNet]
  # An earlier clock costs the paths that the leaf's registers capture as
  # much setup at the slow corner (scan_en low): the lift stops where that
  # would leave them under CLOSE_SETUP_KEEP ps. The fill station's
  # fill_index[1] captures scan_in[13] on SI with 65.8 ps to spare.
  scan_case 0
  set captured 1e9
  foreach load [[[[$leaf getInst] findITerm Y] getNet] getITerms] {
    if {[$load isOutputSignal]} { continue }
    foreach iterm [[$load getInst] getITerms] {
      if {![$iterm isInputSignal] || $iterm eq $load} { continue }
      set input [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$input eq ""} { continue }
      set slack [get_property $input slack_max]
      if {[string is double -strict $slack]} { set captured [expr {min($captured, $slack)}] }
    }
  }
  scan_case free
  set source $old_net
  set saved 0.0
  set levels 0
  set relay NULL
  while {$saved < $need} {
    set above [driver_iterm $source]
    if {$above eq "NULL" || ![string match BUF* [[[$above getInst] getMaster] getName]]} { break }
    set above_name [[$above getInst] getName]
    set stage [expr {[get_property [get_pins $above_name/Y] arrival_max_rise] - [get_property [get_pins $above_name/A] arrival_max_rise]}]
    if {$captured - $saved - $stage < $::setup_keep} {
      # The whole level is more than the captured paths can give. The leaf
      # is then fed from that level's input through a buffer of the tree's
      # own at that level's place, which drives the leaf's wire alone,
      # counted at CLOSE_CLOCK_STEP ps: on the twelfth pass the leaf of
      # fill_index[1], fed one level up, hung 107 um of wire on a net of
      # ten loads, and gained 23.1 ps at sign-off of the 31.6 counted.
      if {$captured - $saved - $stage + $::clock_step >= $::setup_keep} {
        set relay $above
        set saved [expr {$saved + $stage - $::clock_step}]
        set source [[[$above getInst] findITerm A] getNet]
        incr levels
      }
      break
    }
    set saved [expr {$saved + $stage}]
    set source [[[$above getInst] findITerm A] getNet]
    incr levels
  }
  if {$levels == 0} {
    utl::warn FLW 946 [format "closing ECO: the leaf buffer of %s is fed from a clock gate, or its registers' setup slack of %.1f ps allows no level" $pin $captured]
    return 0
  }
  $leaf_input disconnect
  $leaf_input connect $source
  lappend ::moved_net_names [$old_net getName] [$source getName]
  touch_inst [$leaf getInst]
  dict set ::lifted_leaves [[$leaf getInst] getName] 1
  set through ""
  if {$relay ne "NULL"} {
    lassign [$relay getAvgXY] found x y
    set name close_clock_relay_$::relay_index
    set buffer [insert_buffer -buffer_cell $::clock_buffer -load_pins [get_pins [[$leaf getInst] getName]/A] \
      -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
      -buffer_name $name -net_name ${name}_net]
    set inst [$::block findInst [get_full_name $buffer]]
    [[$inst findITerm Y] getNet] setSigType CLOCK
    touch_inst $inst
    incr ::relay_index
    set through ", the last through $name at [[$relay getInst] getName]"
  }
  utl::info FLW 947 [format "closing ECO: the leaf buffer %s of %s fed %d levels up from %s%s (%.1f ps of buffers, %.1f asked, setup slack of its registers %.1f ps)" \
    [[$leaf getInst] getName] $pin $levels [$source getName] $through $saved $need $captured]
  return $levels
}
set relay_index 0
dict for {pin corners} $offsets {
  set late [expr {max([dict get $corners slow], [dict get $corners fast])}]
  if {$late > $port_skew && [lift_leaf $pin [expr {$late - $port_target}]] > 0} { incr lifted }
}

# shift port skew
# In shift the test clock muxes put the register port's host clock on clk
# behind the tree of clk, so its registers reach their pins 200 to 260 ps
# after the registers' mean (limit 250 at the shift period): the eleventh
# pass's command_addr[8], [10] and [11], 260.4 ps at the slow corner behind
# a leaf buffer of their own. The func constraints that this session reads
# do not hold that mode, so sign-off's own arrivals of the shift mode are
# read from CLOSE_ECO_SHIFT_DIR (SS/sta.tsv and FF/sta.tsv, rows 'sink clk
# PIN SECONDS'); each port register over CLOSE_SHIFT_PORT_SKEW ps from that
# mean has its leaf buffer fed from higher up, down to CLOSE_SHIFT_PORT_TARGET.
set shift_skew [setting CLOSE_SHIFT_PORT_SKEW 240]
set shift_target [setting CLOSE_SHIFT_PORT_TARGET 235]
set shift_lifted 0
foreach corner {SS FF} {
  set file $::env(CLOSE_ECO_SHIFT_DIR)/$corner/sta.tsv
  if {![file exists $file]} { utl::error FLW 955 "closing ECO: no shift arrivals $file" }
  set channel [open $file]
  set arrivals {}
  while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "sink" && [lindex $fields 1] eq "clk"} {
      dict set arrivals [lindex $fields 2] [expr {[lindex $fields 3] * 1e3}]
    }
  }
  close $channel
  if {[dict size $arrivals] == 0} { utl::error FLW 956 "closing ECO: no clock arrivals in $file" }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  dict for {name arrival} $arrivals {
    set offset [expr {$arrival - $mean}]
    if {$offset <= $shift_skew} { continue }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || ![dict exists $registers [pin_instance $pin]]} { continue }
    utl::info FLW 957 [format "closing ECO: %s %.1f ps after the mean in shift at %s" $name $offset $corner]
    if {[lift_leaf [get_full_name $pin] [expr {$offset - $shift_target}]] > 0} { incr shift_lifted }
  }
}
utl::info FLW 948 "closing ECO: $delay_index clock buffers for early port registers, $lifted leaf buffers fed from higher up for late ones in func and $shift_lifted in shift"

# data slew
# Repeaters on single-load nets over the limit, then repair_design on the
# rest, both on sign-off's parasitics (the nets that the steps above made
# have none yet, and read no wire).
set ::env(ECO_SLEW_STEP_MARGIN) [setting CLOSE_SLEW_STEP_MARGIN 5]
set ::env(ECO_CHAIN_STEP) [setting CLOSE_CHAIN_STEP 60]
set before_masters {}
foreach inst [$block getInsts] { dict set before_masters [$inst getName] [[$inst getMaster] getName] }
source [file join $eco_script_dir eco_slew.tcl]
repair_design -slew_margin [setting CLOSE_SLEW_MARGIN 5] -cap_margin 10
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_masters $name]} {
    incr added
  } elseif {[dict get $before_masters $name] eq [[$inst getMaster] getName]} {
    continue
  } else {
    incr resized
  }
  touch_inst $inst
}
utl::info FLW 949 "closing ECO: slew repair added $added cells and resized $resized"

# hold
# Sign-off reads the slices' outputs from their views, and flat timing of
# both levels read the worst of them 7.5 ps worse (u_slice0/seg_data[100]
# into u_return_station0.skid_data[100], -10.7 against -18.2 ps), so hold
# paths launched from a slice or an SRAM keep CLOSE_HOLD_MACRO_MARGIN.
set hold_index 0
for {set round 1} {$round <= $hold_rounds} {incr round} {
  set merged [merged_parasitics $signoff_spef]
  read_parasitics $merged
  reading "round $round, merged parasitics" $registers
  set needs [hold_needs]
  if {[dict size $needs] == 0} { break }
  set buffers 0
  set setups [setup_slacks [dict keys $needs]]
  dict for {pin entry} $needs {
    lassign $entry need from_macro
    set count [expr {int(ceil($need / $hold_step))}]
    # each buffer costs about CLOSE_HOLD_STEP_SLOW ps of setup at the slow corner
    set setup [dict get $setups $pin]
    set affordable [expr {int(floor(($setup - $setup_keep) / $hold_step_slow))}]
    if {$affordable < $count} {
      utl::warn FLW 950 [format "closing ECO: %s needs %d hold buffers, its setup slack of %.1f ps allows %d" $pin $count $setup $affordable]
      set count [expr {max(0, $affordable)}]
    }
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    lassign [$iterm getAvgXY] found x y
    lappend moved_net_names [[$iterm getNet] getName]
    for {set step 0} {$step < $count} {incr step} {
      set buffer [insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name close_hold_$hold_index -net_name close_hold_net_$hold_index]
      touch_inst [$block findInst [get_full_name $buffer]]
      incr hold_index
      incr buffers
    }
  }
  utl::info FLW 951 [format "closing ECO: hold round %d, %d endpoints under their margin, %d buffers" $round [dict size $needs] $buffers]
}
set merged [merged_parasitics $signoff_spef]
read_parasitics $merged
reading "after the edits, merged parasitics" $registers

# The clock buffers are moved last, and their moves are read by the judge
# session (CLOSE_ECO_JUDGE) on the written database.
foreach move $clock_move_list {
  lassign $move inst x y net
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  touch_inst $inst
}

# only the new and moved cells are legalized
legalize_only $block $placed_again
foreach name [dict keys $placed_again] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { touch_inst $inst }
}
set destroyed [eco_destroy_wires $block [lsort -unique $moved_net_names]]
# the nets of the cells beside each new or moved cell (flow/scripts/eco_neighbours.tcl)
set reach [setting CLOSE_NEIGHBOUR_REACH 3]
set rows [eco_rows $block]
set neighbour_nets {}
foreach name [dict keys $placed_again] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend neighbour_nets {*}[eco_row_neighbour_nets $block $rows $inst [expr {int($reach * $dbu)}]]
  }
}
set neighbours [eco_destroy_wires $block [lsort -unique $neighbour_nets]]
global_route -end_incremental
# supplies of the new cells
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_placed.odb
utl::info FLW 952 "closing ECO: [dict size $placed_again] cells placed again, $hold_index hold buffers; wires of $destroyed nets and of $neighbours neighbour nets taken up; written before the detailed route"
