# Repeater chains on the port paths that still miss setup after repair_timing.
# A run of single-load buffers between a driver and its one load is taken out,
# and ECO_CHAIN_CELL repeaters are set at even steps of at most
# ECO_CHAIN_STEP um along an L-shaped line from the driver to the load, on
# whichever of the two bends keeps clear of the blocks. repair_timing leaves
# such chains as they are (the second ECO kept a 250 um final wire on the
# slice's scan outputs and BUFx2 repeaters on scan_in[8]).
set chain_cell [expr {[info exists ::env(ECO_CHAIN_CELL)] ? $::env(ECO_CHAIN_CELL) : "BUFx12f_ASAP7_75t_SL"}]
set chain_step [expr {[info exists ::env(ECO_CHAIN_STEP)] ? $::env(ECO_CHAIN_STEP) : 60.0}]

proc repeater {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
  foreach name {A Y} {
    set net [[$inst findITerm $name] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2} { return 0 }
  }
  return 1
}

proc other_iterm {net iterm} {
  foreach candidate [$net getITerms] {
    if {$candidate ne $iterm} { return $candidate }
  }
  return NULL
}

proc block_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# the point at a distance along the line from (x0 y0) through its bend to (x1 y1)
proc bend_point {x0 y0 bend_x bend_y x1 y1 at} {
  set first_leg [expr {abs($bend_x - $x0) + abs($bend_y - $y0)}]
  set second_leg [expr {abs($x1 - $bend_x) + abs($y1 - $bend_y)}]
  if {$at <= $first_leg} {
    set fraction [expr {$first_leg == 0 ? 0.0 : $at / double($first_leg)}]
    return [list [expr {$x0 + ($bend_x - $x0) * $fraction}] [expr {$y0 + ($bend_y - $y0) * $fraction}]]
  }
  set fraction [expr {$second_leg == 0 ? 1.0 : ($at - $first_leg) / double($second_leg)}]
  return [list [expr {$bend_x + ($x1 - $bend_x) * $fraction}] [expr {$bend_y + ($y1 - $bend_y) * $fraction}]]
}

proc blocked_steps {boxes x0 y0 bend_x bend_y x1 y1 step} {
  set count 0
  set length [expr {abs($bend_x - $x0) + abs($bend_y - $y0) + abs($x1 - $bend_x) + abs($y1 - $bend_y)}]
  for {set at 0} {$at <= $length} {incr at $step} {
    lassign [bend_point $x0 $y0 $bend_x $bend_y $x1 $y1 $at] x y
    foreach box $boxes {
      lassign $box llx lly urx ury
      if {$x > $llx && $x < $urx && $y > $lly && $y < $ury} { incr count; break }
    }
  }
  return $count
}

# the data part of each path, from its endpoint back to its start; a path
# with a port at neither end is left to repair_timing
set chain_runs {}
set chain_endpoints {}
set chain_seen [dict create]
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
  -endpoint_path_count 1 -slack_max [expr {$setup_margin * 1e-12}]] {
  set names {}
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    if {[regexp {/(CLK|clk)$} $name]} { break }
    lappend names $name
  }
  if {[string first / [lindex $names 0]] >= 0 && [string first / [lindex $names end]] >= 0} { continue }
  lappend chain_endpoints [$path_end pin]
  set run {}
  set previous ""
  foreach name $names {
    set inst [expr {[string first / $name] < 0 ? "NULL" : [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]}]
    if {$inst ne "NULL" && [repeater $inst]} {
      if {[llength $run] == 0} { set load_name $previous }
      if {[lindex $run end] ne $inst} { lappend run $inst }
    } elseif {[llength $run] > 0} {
      if {![dict exists $chain_seen [[lindex $run 0] getName]]} {
        lappend chain_runs [list [lreverse $run] $load_name]
        foreach member $run { dict set chain_seen [$member getName] 1 }
      }
      set run {}
    }
    set previous $name
  }
}

set boxes [block_boxes $block]
set chain_index 0
foreach entry $chain_runs {
  lassign $entry run load_name
  set first [lindex $run 0]
  set last [lindex $run end]
  set driver_net [[$first findITerm A] getNet]
  set driver [other_iterm $driver_net [$first findITerm A]]
  set load [other_iterm [[$last findITerm Y] getNet] [$last findITerm Y]]
  lassign [$driver getAvgXY] found x0 y0
  lassign [$load getAvgXY] found x1 y1
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]

  # horizontal first or vertical first, whichever crosses fewer blocks
  set step [expr {round(5 * $dbu)}]
  if {[blocked_steps $boxes $x0 $y0 $x1 $y0 $x1 $y1 $step] <= [blocked_steps $boxes $x0 $y0 $x0 $y1 $x1 $y1 $step]} {
    lassign [list $x1 $y0] bend_x bend_y
  } else {
    lassign [list $x0 $y1] bend_x bend_y
  }

  set load_inst [$load getInst]
  set load_pin [[$load getMTerm] getName]
  $load disconnect
  foreach inst $run {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  [$load_inst findITerm $load_pin] connect $driver_net
  lappend moved_net_names [$driver_net getName]

  # A block's output gets its first repeater beside its pin, since its own
  # drive is weak (2.4 ps per fF at the slice's scan outputs).
  set count [expr {max(0, int(ceil($length / $chain_step)) - 1)}]
  set total [expr {$length * $dbu}]
  set start 0.0
  if {[[[$driver getInst] getMaster] isBlock]} {
    set start [expr {2.0 * $dbu}]
  }
  set next_load $load_name
  for {set k $count} {$k >= 1} {incr k -1} {
    lassign [bend_point $x0 $y0 $bend_x $bend_y $x1 $y1 [expr {$start + ($total - $start) * $k / ($count + 1)}]] x y
    set buffer [insert_buffer -buffer_cell $chain_cell -load_pins [list $next_load] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_chain_$chain_index -net_name eco_chain_net_$chain_index]
    set next_load "[get_full_name $buffer]/A"
  }
  if {$start > 0} {
    lassign [bend_point $x0 $y0 $bend_x $bend_y $x1 $y1 $start] x y
    set buffer [insert_buffer -buffer_cell $chain_cell -load_pins [list $next_load] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_chain_$chain_index -net_name eco_chain_net_$chain_index]
    incr count
  }
  utl::info FLW 970 [format "routed ECO: %d buffers from %s to %s replaced by %d x %s over %.1f um, bend at (%.1f %.1f)" \
    [llength $run] [[$driver getInst] getName] $load_name $count $chain_cell $length \
    [expr {$bend_x / double($dbu)}] [expr {$bend_y / double($dbu)}]]
  incr chain_index
}
foreach pin $chain_endpoints {
  set path_end [lindex [find_timing_paths -path_delay max -corner slow -to $pin -group_path_count 1] 0]
  utl::info FLW 969 [format "routed ECO: port path to %s, setup %.1f ps after its chains" [get_full_name $pin] [expr {[$path_end slack] * 1e12}]]
}
