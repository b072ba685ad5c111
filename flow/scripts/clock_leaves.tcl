# Clock leaves, sourced by the clock-tree hook once the register tree is
# built. The tree builder leaves gated branches with leaf nets of up to 16
# registers over 30 um, which gave 112 ps of slew at their clock pins, and
# with leaves that reach their registers up to 90 ps before the branch's
# mean. Large leaves are split, and early leaves are delayed to the
# registers' mean latency.

proc leaf_sinks {net} {
  set driver ""
  set sinks {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] isSequential] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    } elseif {[string match clkload* [[$iterm getInst] getName]]} {
      # the tree builder's dummy loads are neither sinks nor buffers; counted
      # as buffers, they kept leaves of up to 100 um from being split (the
      # register port's command_addr, 144 ps of slew in the fourth build)
      continue
    } else {
      incr buffers
    }
  }
  return [list $driver $sinks $buffers]
}

proc centre_of {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

proc span_of {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# a new clock buffer on source, driving the given sinks
proc leaf_buffer {block master source sinks name} {
  set buffer [odb::dbInst_create $block $master $name]
  set net [clock_net $block "${name}_net"]
  foreach sink $sinks {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $net
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  place_at $buffer {*}[centre_of $sinks]
  return $buffer
}

# leaf splitting
# A leaf net driven by a clock buffer is halved along its longer side until
# it has at most 10 registers within 25 um. The copy takes the buffer's input.
set leaf_limit [expr {round(25 * $dbu)}]
set split 0
set work {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { lappend work $net }
}
while {[llength $work] > 0} {
  set work [lassign $work net]
  lassign [leaf_sinks $net] driver sinks buffers
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || $buffers > 0 || [llength $sinks] == 0} { continue }
  lassign [span_of $sinks] width height
  if {[llength $sinks] <= 10 && max($width, $height) <= $leaf_limit} { continue }
  set axis [expr {$width > $height ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  set source [[$driver findITerm A] getNet]
  set copy [leaf_buffer $block $clock_buffer $source [lrange $sinks $half end] "clock_leaf_split_$split"]
  place_at $driver {*}[centre_of [lrange $sinks 0 [expr {$half - 1}]]]
  lappend work $net [[$copy findITerm Y] getNet]
  incr split
}
utl::info FLW 967 "clock tree: $split clock leaves split"

proc leaf_latencies {block} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set leaves {}
  dict for {pin corners} $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend leaves [$net getName] [dict get $corners $::mtt_clock_corner]
  }
  set mean [dict get $means $::mtt_clock_corner]
  return [list $mean [dict map {name values} $leaves { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]]
}

# leaf balancing
# The target is the registers' mean latency after splitting. Early registers
# on a net that also drives clock buffers get a leaf buffer of their own, and
# every leaf whose mean lies more than half a buffer below the target gets
# buffers in front of its driver, at about 28 ps a buffer. The second round
# tops up what the first fell short of.
set buffer_delay 28e-12
lassign [leaf_latencies $block] target leaves
set moved 0
dict for {name latency} $leaves {
  if {$target - $latency < $buffer_delay} { continue }
  set net [$block findNet $name]
  lassign [leaf_sinks $net] driver sinks buffers
  if {$driver eq "" || $buffers == 0 || ![string match BUF* [[$driver getMaster] getName]]} { continue }
  leaf_buffer $block $clock_buffer $net $sinks "clock_leaf_own_$moved"
  incr moved
}
utl::info FLW 968 [format "clock tree: %d early groups of registers moved off branch nets, target %.1f ps" \
  $moved [expr {$target * 1e12}]]

for {set round 0} {$round < 2} {incr round} {
  lassign [leaf_latencies $block] mean leaves
  set delayed 0
  dict for {name latency} $leaves {
    set count [expr {int(round(($target - $latency) / $buffer_delay))}]
    if {$count < 1} { continue }
    set net [$block findNet $name]
    lassign [leaf_sinks $net] driver sinks buffers
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { continue }
    set input [$driver findITerm A]
    lassign [$driver getLocation] x y
    for {set stage 0} {$stage < $count} {incr stage} {
      set source [$input getNet]
      set buffer [odb::dbInst_create $block $clock_buffer "clock_leaf_delay_${round}_${delayed}_$stage"]
      set stage_net [clock_net $block "clock_leaf_delay_${round}_${delayed}_${stage}_net"]
      $input disconnect
      $input connect $stage_net
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $stage_net
      place_at $buffer $x $y
    }
    incr delayed
  }
  utl::info FLW 969 [format "clock tree: %d leaves delayed towards %.1f ps in round %d, mean %.1f ps before" \
    $delayed [expr {$target * 1e12}] $round [expr {$mean * 1e12}]]
}

# late leaves at the top
# Gated branches of several hundred registers, such as the payload stations',
# reached their registers 50 to 55 ps after the registers' mean, and their
# input ports then missed hold against port budgets that count from the
# mean. A leaf more than 35 ps after the mean takes its parent buffer's
# input instead, one buffer level earlier, where that net is driven by a
# clock buffer and keeps at most 10 loads; a parent left without loads is
# removed. A first version also moved leaves onto clock gates' outputs,
# whose weak drivers then made those branches 100 ps later.
if {[info exists ::mtt_slice_clock_pins] && [llength $::mtt_slice_clock_pins] > 0} {
  lassign [leaf_latencies $block] mean leaves
  set advanced 0
  set removed 0
  dict for {name latency} $leaves {
    if {$latency - $mean < 35e-12} { continue }
    set net [$block findNet $name]
    lassign [leaf_sinks $net] driver sinks buffers
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { continue }
    set parent_net [[$driver findITerm A] getNet]
    set parent ""
    foreach iterm [$parent_net getITerms] {
      if {[$iterm isOutputSignal]} { set parent [$iterm getInst] }
    }
    if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} { continue }
    set grand_net [[$parent findITerm A] getNet]
    set grand ""
    foreach iterm [$grand_net getITerms] {
      if {[$iterm isOutputSignal]} { set grand [$iterm getInst] }
    }
    if {$grand eq "" || ![string match BUF* [[$grand getMaster] getName]]} { continue }
    if {[llength [$grand_net getITerms]] > 10} { continue }
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $grand_net
    incr advanced
    if {[llength [$parent_net getITerms]] == 1} {
      odb::dbInst_destroy $parent
      odb::dbNet_destroy $parent_net
      incr removed
    }
  }
  lassign [leaf_latencies $block] after leaves
  utl::info FLW 979 [format "clock tree: %d late leaves moved one level up, %d parents removed, mean %.1f ps before and %.1f ps after" \
    $advanced $removed [expr {$mean * 1e12}] [expr {$after * 1e12}]]
}
