# SRAM clocks at the top, sourced by the clock-tree hook after the slice
# trunk and H-tree. A trunk from the clock port to the SRAMs' centre, as in
# the slice, ran 180 um to the centre and 265 um on to the fill buffers at
# the top: its wire delay, which does not scale with the corner, put the
# fill buffers' clock 290 ps after the registers' at the fast corner and
# 100 ps after at the slow one (one corner a session, placement estimate).
# Each pair of SRAMs that share a pin channel therefore takes its clock from
# the register tree beside it: a buffer at the pair hangs on the nearest
# clock net that no clock gate feeds and that is at least 100 ps early, and
# delay buffers beside the pair's buffer bring it to the registers' mean
# latency. Hung on the nearest leaves' inputs instead, the pairs stood 60 to
# 110 um from them and came 40 to 60 ps late, since most leaves sit behind
# clock gates.

# the source net of a clock buffer's input, if only buffers lie between it
# and the clock port
proc ungated_source {block inst} {
  set port_net [[$block findBTerm clk] getNet]
  set net [[$inst findITerm A] getNet]
  set source $net
  for {set depth 0} {$depth < 40} {incr depth} {
    if {$net eq "NULL"} { return "" }
    if {$net eq $port_net} { return $source }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# clock buffers with an ungated path to the port, their outputs' places and
# arrivals at the slow corner
estimate_parasitics -placement
sta::worst_slack_cmd max
set tree_sources {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { continue }
  if {[ungated_source $block $driver] eq ""} { continue }
  set pin [sta::find_pin "[$driver getName]/Y"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk $::mtt_clock_corner]} { continue }
  lassign [$driver getLocation] x y
  lappend tree_sources [list $net $x $y [dict get $times clk $::mtt_clock_corner]]
}
if {[llength $tree_sources] == 0} {
  utl::error FLW 977 "clock tree: no ungated clock buffer for the SRAMs"
}

# one buffer for each pair
set pair_buffers {}
set index 0
foreach pair [sram_pairs $block] {
  lassign $pair members x y
  # the nearest net that leaves at least 100 ps for the pair's buffer, its
  # wire and delay buffers
  set best ""
  set best_distance 0
  foreach entry $tree_sources {
    lassign $entry source source_x source_y arrival
    if {$arrival > $register_latency - 100e-12} { continue }
    set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $source
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block $clock_buffer "sram_clock_buffer_$index"]
  set leaf_net [clock_net $block "sram_clock_leaf_$index"]
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $leaf_net
  foreach member $members {
    $member connect $leaf_net
  }
  place_at $buffer $x $y
  utl::info FLW 978 [format "clock tree: SRAM pair %d on %s, %.1f um from its driver" \
    $index [$best getName] [expr {double($best_distance) / $dbu}]]
  lappend pair_buffers [list $buffer $x $y $members]
  incr index
}

proc pair_latency {members} {
  set sum 0.0
  foreach iterm $members {
    set pin [sta::find_pin "[[$iterm getInst] getName]/clk"]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set sum [expr {$sum + [dict get $times clk $::mtt_clock_corner]}]
  }
  return [expr {$sum / [llength $members]}]
}

# delay buffers in front of each pair's buffer, beside it, at about 28 ps
# each; the second round tops up what the first fell short of
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set added_total 0
  set index 0
  foreach pair $pair_buffers {
    lassign $pair buffer x y members
    set latency [pair_latency $members]
    set gap [expr {$register_latency - $latency}]
    utl::info FLW 965 [format "clock tree: SRAM pair %d at %.1f ps, registers %.1f ps, round %d" \
      $index [expr {$latency * 1e12}] [expr {$register_latency * 1e12}] $round]
    set count [expr {int(round($gap / 28e-12))}]
    set input [$buffer findITerm A]
    for {set added 0} {$added < $count} {incr added} {
      set source [$input getNet]
      set delay [odb::dbInst_create $block $clock_buffer "sram_clock_delay_${index}_${round}_$added"]
      set net [clock_net $block "sram_clock_delay_${index}_${round}_${added}_net"]
      $input disconnect
      $input connect $net
      [$delay findITerm A] connect $source
      [$delay findITerm Y] connect $net
      place_at $delay $x $y
      set input [$delay findITerm A]
      incr added_total
    }
    incr index
  }
  if {$added_total == 0} { break }
}
