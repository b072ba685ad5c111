# Top register tree, sourced by the clock-tree hook before the tree builder
# runs. A trunk runs from the clock port at the south channel mouth up the
# channel into the spine, and a three-level H-tree along the spine ends in
# eight nodes. Each node feeds the taps of its eighth of the spine, one north
# and one south of the spine's middle, and the tree builder then builds a tree
# below each tap and below each clock gate.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tree_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set port_term [$block findBTerm clk]
set port_net [$port_term getNet]

proc tree_buffer {block master name source x y} {
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# repair buffers that placement put on the port's net are taken out
set removed 1
while {$removed} {
  set removed 0
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { continue }
    set output [[$inst findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {[$load getInst] eq $inst} { continue }
      $load disconnect
      $load connect $port_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    set removed 1
    break
  }
}

# sinks left on the port's net
set sinks {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend sinks $iterm
  }
}

# spine outline from the slice clock pins and the spine's macros
set north_edge [$die yMax]
set south_edge 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mtt_slice"} { continue }
  set box [$inst getBBox]
  if {[$box yMin] > [$die yMax] / 2} {
    set north_edge [expr {min($north_edge, [$box yMin])}]
  } else {
    set south_edge [expr {max($south_edge, [$box yMax])}]
  }
}
set spine_top $south_edge
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "mtt_slice"} { continue }
  set spine_top [expr {max($spine_top, [[$inst getBBox] yMax])}]
}
set arm_y [expr {($spine_top + $north_edge) / 2}]
set middle_y [expr {($south_edge + $north_edge) / 2}]
set width [$die xMax]

# trunk up the south channel to the spine's centre
# A BUFx12 drives 150 um of clock wire with a slew of about 20 ps, while each
# stage adds about 20 ps of insertion delay, so the trunk and the H-tree take
# few stages.
set port_box [[lindex [$port_term getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2 - round(3 * $dbu)}]
set y [expr {[$port_box yMax] + round(20 * $dbu)}]
set source $port_net
set index 0
while {$y < $arm_y} {
  # no buffer stands on a spine macro; the next one goes above it
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "mtt_slice"} { continue }
    set box [$inst getBBox]
    if {$port_x >= [$box xMin] && $port_x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      set y [expr {[$box yMax] + round(3 * $dbu)}]
    }
  }
  set source [tree_buffer $block $tree_buffer "clock_trunk_$index" $source $port_x [expr {min($y, $arm_y)}]]
  incr index
  incr y [expr {round(150 * $dbu)}]
}
set source [tree_buffer $block $tree_buffer clock_centre $source [expr {$width / 2}] $arm_y]

# H-tree: each level halves the span, with a repeater every 180 um of branch
set nodes [list [list [expr {$width / 2}] $source]]
for {set level 1} {$level <= 3} {incr level} {
  set offset [expr {$width / (2 ** ($level + 1))}]
  set next {}
  foreach node $nodes {
    lassign $node x net
    foreach direction {-1 1} {
      set target [expr {$x + $direction * $offset}]
      set repeaters [expr {int($offset / (180.0 * $dbu))}]
      set branch $net
      for {set step 1} {$step <= $repeaters} {incr step} {
        set branch [tree_buffer $block $tree_buffer "clock_h${level}_${target}_$step" $branch \
          [expr {round($x + $direction * $offset * $step / double($repeaters + 1))}] $arm_y]
      }
      lappend next [list $target [tree_buffer $block $tree_buffer "clock_h${level}_$target" $branch $target $arm_y]]
    }
  }
  set nodes $next
}

# taps: each node's eighth of the spine, north and south of its middle
set segment [expr {$width / 8.0}]
set bins {}
foreach iterm $sinks {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {min(7, int($x / $segment))}]
  set half [expr {$y >= $middle_y ? "north" : "south"}]
  dict lappend bins "$column $half" [list $iterm $x $y]
}
set tap_nets {}
foreach node [lsort -integer -index 0 $nodes] column {0 1 2 3 4 5 6 7} {
  foreach half {north south} {
    if {![dict exists $bins "$column $half"]} { continue }
    set members [dict get $bins "$column $half"]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set tap_net [tree_buffer $block $tree_buffer "clock_tap_${column}_$half" [lindex $node 1] \
      [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend tap_nets $tap_net
  }
}
utl::info FLW 975 "clock tree: trunk of $index buffers, H-tree of 3 levels, [llength $tap_nets] taps for [llength $sinks] sinks"

# Nets that the tree builder buffers: the taps, and every net behind a clock
# gate or a clock mux below them, and the register port's clock. Names that
# the tree builder can't take are made plain.
set worklist $tap_nets
set reg_port [$block findBTerm reg_clk]
if {$reg_port ne "NULL"} {
  lappend worklist [$reg_port getNet]
}
set listed {}
while {[llength $worklist] > 0} {
  set net [lindex $worklist 0]
  set worklist [lrange $worklist 1 end]
  if {[lsearch -exact $listed $net] >= 0} { continue }
  lappend listed $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $name]} { continue }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend worklist [$output getNet]
      }
    }
  }
}
set names {}
foreach net $listed {
  set name [$net getName]
  if {![regexp {^[A-Za-z0-9_.]+$} $name]} {
    regsub -all {[^A-Za-z0-9_.]} $name _ plain
    $net rename $plain
    set name $plain
  }
  $net setSigType CLOCK
  lappend names $name
}
utl::info FLW 976 "clock tree: [llength $names] nets for the tree builder"
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list [lindex $::env(CTS_BUF_LIST) 0] \
  -sink_clustering_size 10 -sink_clustering_max_diameter 20 -no_insertion_delay -clk_nets [join $names " "]]
