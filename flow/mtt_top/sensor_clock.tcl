# Sensor clock gate trunk, sourced by the clock-tree hook after the SRAM
# subtree. A trunk of buffers runs from the clock port to the gate, and is
# lengthened at the port until the sensor clock's registers meet the top's
# register latency. A buffer after the gate drives its branch, since the gate
# itself is the weakest clock gate of the kit.

proc sensor_register_latency {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure sensor_clk] name pins means
  if {![dict exists $means $::mtt_clock_corner]} {
    utl::error FLW 973 "clock tree: no register latency for sensor_clk"
  }
  return [dict get $means $::mtt_clock_corner]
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

set stage 0
for {set round 0} {$round < 12} {incr round} {
  set sensor_latency [sensor_register_latency]
  utl::info FLW 972 [format "clock tree: sensor clock registers %.1f ps with %d delay buffers, top registers %.1f ps" \
    [expr {$sensor_latency * 1e12}] $stage [expr {$register_latency * 1e12}]]
  set gap [expr {$register_latency - $sensor_latency}]
  if {$gap < 20e-12} { break }
  set count [expr {max(1, int(0.7 * $gap / 23e-12))}]
  for {set added 0} {$added < $count} {incr added} {
    set buffer [odb::dbInst_create $block $clock_buffer "sensor_clock_delay_$stage"]
    set net [clock_net $block "sensor_clock_delay_net_$stage"]
    [$sensor_head findITerm A] disconnect
    [$sensor_head findITerm A] connect $net
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    place_at $buffer [expr {$start_x + round(8 * $dbu)}] [expr {$start_y + round((2 + $stage * 0.27) * $dbu)}]
    set sensor_head $buffer
    incr stage
  }
}
