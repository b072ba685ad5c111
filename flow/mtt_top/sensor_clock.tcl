# Sensor clock gate trunk, sourced by the clock-tree hook after the SRAM
# subtree. A trunk of buffers runs from the clock port to the gate, and is
# lengthened at the port until the sensor clock's registers meet the top's
# register latency. A buffer after the gate drives its branch, since the gate
# itself is the weakest clock gate of the kit.

# The sensor clock is a generated clock, whose latency mixes the corners in
# this session, so both means are read by a probe with the slow corner alone
# (flow/scripts/clock_probe.tcl).
proc probe_means {} {
  set probe_db $::env(RESULTS_DIR)/4_1_cts_probe.odb
  write_db $probe_db
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set ::env(PROBE_DB) $probe_db
  set ::env(PROBE_SDC) $::env(MTT_SDC)
  set ::env(PROBE_CLOCKS) "clk sensor_clk"
  set output [exec $openroad -no_splash -threads 4 -exit $::env(MTT_FLOW_SCRIPTS)/clock_probe.tcl 2>@1]
  file delete $probe_db
  set means {}
  foreach line [split $output "\n"] {
    if {[regexp {^PROBE (\S+) (\S+)$} $line -> clock mean]} { dict set means $clock $mean }
  }
  if {![dict exists $means clk] || ![dict exists $means sensor_clk]} {
    utl::error FLW 973 "clock tree: the clock probe gave no means: [string range $output end-400 end]"
  }
  return $means
}

lassign $::mtt_sensor_gate gate_name gate_net_name
set gate [$block findInst $gate_name]
lassign [$gate getLocation] gate_x gate_y

# branch buffer at the centre of the gate's loads
set branch_net [[$gate findITerm GCLK] getNet]
set loads {}
set load_x 0
set load_y 0
foreach iterm [$branch_net getITerms] {
  if {[$iterm isOutputSignal]} { continue }
  lappend loads $iterm
  lassign [pin_centre $iterm] x y
  incr load_x $x
  incr load_y $y
}
set branch [odb::dbInst_create $block $clock_buffer sensor_clock_branch]
set gate_out [clock_net $block sensor_clock_gated]
[$gate findITerm GCLK] disconnect
[$gate findITerm GCLK] connect $gate_out
[$branch findITerm A] connect $gate_out
[$branch findITerm Y] connect $branch_net
place_at $branch [expr {$load_x / [llength $loads]}] [expr {$load_y / [llength $loads]}]

# trunk from the port, one buffer every 45 um
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set start_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set start_y [$port_box yMax]
set distance [expr {abs($gate_x - $start_x) + abs($gate_y - $start_y)}]
set count [expr {max(1, int(ceil($distance / (45.0 * $dbu))))}]
set source $port_net
for {set index 1} {$index <= $count} {incr index} {
  set buffer [odb::dbInst_create $block $clock_buffer "sensor_clock_trunk_$index"]
  set net [clock_net $block "sensor_clock_trunk_net_$index"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  place_at $buffer [expr {round($start_x + ($gate_x - $start_x) * $index / double($count))}] \
    [expr {round($start_y + ($gate_y - $start_y) * $index / double($count))}]
  if {$index == 1} {
    set sensor_head $buffer
  }
  set source $net
}
[$gate findITerm CLK] connect $source

# delay buffers at the port, at about 30 ps each at the slow corner, added or
# taken off until the sensor clock's registers are within 15 ps of the top's
set delays {}
for {set round 0} {$round < 4} {incr round} {
  set means [probe_means]
  set sensor_latency [dict get $means sensor_clk]
  set clock_latency [dict get $means clk]
  utl::info FLW 972 [format "clock tree: sensor clock registers %.1f ps with %d delay buffers, top registers %.1f ps (slow corner alone)" \
    [expr {$sensor_latency * 1e12}] [llength $delays] [expr {$clock_latency * 1e12}]]
  set count [expr {int(round(($clock_latency - $sensor_latency) / 30e-12))}]
  if {$count == 0} { break }
  if {$count > 0} {
    for {set added 0} {$added < $count} {incr added} {
      set stage [llength $delays]
      set buffer [odb::dbInst_create $block $clock_buffer "sensor_clock_delay_$stage"]
      set net [clock_net $block "sensor_clock_delay_net_$stage"]
      [$sensor_head findITerm A] disconnect
      [$sensor_head findITerm A] connect $net
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $net
      place_at $buffer [expr {$start_x + round(8 * $dbu)}] [expr {$start_y + round((2 + $stage * 0.27) * $dbu)}]
      set sensor_head $buffer
      lappend delays $buffer
    }
  } else {
    # the head delay buffer comes off, and the next stage takes the port
    for {set taken 0} {$taken < -$count && [llength $delays] > 0} {incr taken} {
      set head [lindex $delays end]
      set delays [lrange $delays 0 end-1]
      set out_net [[$head findITerm Y] getNet]
      set next ""
      foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal]} { set next $iterm }
      }
      odb::dbInst_destroy $head
      odb::dbNet_destroy $out_net
      $next connect $port_net
      set sensor_head [$next getInst]
    }
    if {$taken == 0} { break }
  }
}
