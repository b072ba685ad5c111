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

# repeaters on the L-shaped line from a driver to its one load, on whichever
# bend crosses fewer blocks, one every step um at most; a block's output gets
# its first repeater beside its pin, since its own drive is weak (2.4 ps per
# fF at the slice's scan outputs)
proc repeat_line {block driver load load_name cell step_um prefix} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes [block_boxes $block]
  lassign [$driver getAvgXY] found x0 y0
  lassign [$load getAvgXY] found x1 y1
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set sample [expr {round(5 * $dbu)}]
  if {[blocked_steps $boxes $x0 $y0 $x1 $y0 $x1 $y1 $sample] <= [blocked_steps $boxes $x0 $y0 $x0 $y1 $x1 $y1 $sample]} {
    lassign [list $x1 $y0] bend_x bend_y
  } else {
    lassign [list $x0 $y1] bend_x bend_y
  }
  set count [expr {max(1, int(ceil($length / $step_um)) - 1)}]
  set total [expr {$length * $dbu}]
  set start 0.0
  if {[[[$driver getInst] getMaster] isBlock]} {
    set start [expr {2.0 * $dbu}]
  }
  set next_load $load_name
  for {set k $count} {$k >= 1} {incr k -1} {
    lassign [bend_point $x0 $y0 $bend_x $bend_y $x1 $y1 [expr {$start + ($total - $start) * $k / ($count + 1)}]] x y
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list $next_load] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $prefix -net_name ${prefix}_net]
    set next_load "[get_full_name $buffer]/A"
  }
  if {$start > 0} {
    lassign [bend_point $x0 $y0 $bend_x $bend_y $x1 $y1 $start] x y
    insert_buffer -buffer_cell $cell -load_pins [list $next_load] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $prefix -net_name ${prefix}_net
    incr count
  }
  return [list $count $length [expr {$bend_x / double($dbu)}] [expr {$bend_y / double($dbu)}]]
}
