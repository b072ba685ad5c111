set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops reached from a clock net through buffers, gates and muxes
proc clock_cone {net} {
  set flops {}
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match SDFH* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} { lappend flops $inst }
        continue
      }
      if {[$master isBlock] || [string match DFF* [$master getName]] || [string match DLL* [$master getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return [lsort -unique $flops]
}

# the net behind any port buffers on an output
proc unbuffered {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

source [file join [file dirname [info script]] scan_procs.tcl]

proc serpentine {flops band {eastward 1}} {
  set rows {}
  foreach flop $flops {
    lassign [centre $flop] x y
    dict lappend rows [expr {$y / $band}] [list $flop $x]
  }
  set path {}
  foreach key [lsort -integer [dict keys $rows]] {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {!$eastward} { set row [lreverse $row] }
    foreach item $row { lappend path [lindex $item 0] }
    set eastward [expr {!$eastward}]
  }
  return $path
}

# the serpentine that starts nearest a point: either way round, from either end
proc serpentine_from {flops band x y} {
  set best {}
  set best_distance -1
  foreach eastward {1 0} {
    set path [serpentine $flops $band $eastward]
    foreach candidate [list $path [lreverse $path]] {
      lassign [centre [lindex $candidate 0]] first_x first_y
      set distance [expr {abs($first_x - $x) + abs($first_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  return $best
}

# flops sorted along x (index 0) or y (index 1) and cut into parts, each
# part short by the flops that its chain already carries ahead of it
proc split_by {flops index parts {carried {}}} {
  set sorted [lsort -integer -index 1 [lmap flop $flops { list $flop [lindex [centre $flop] $index] }]]
  if {[llength $carried] == 0} { set carried [lrepeat $parts 0] }
  set total [expr {[llength $sorted] + [tcl::mathop::+ {*}$carried]}]
  set groups {}
  set start 0
  for {set part 0} {$part < $parts} {incr part} {
    set end [expr {round(($part + 1) * double($total) / $parts) - [tcl::mathop::+ {*}[lrange $carried 0 $part]]}]
    set group [lrange $sorted $start [expr {$end - 1}]]
    lappend groups [lmap item $group { lindex $item 0 }]
    set start $end
  }
  return $groups
}

# a synchronizer's first stage must feed its second stage next, so it never closes a segment
proc keep_first_stage_inside {path} {
  set last [lindex $path end]
  if {[llength $path] > 1 && [string match *first_stage* [$last getName]]} {
    set path [lreplace $path end-1 end $last [lindex $path end-1]]
  }
  return $path
}

# clock domains in shift
# The register-port and sensor-interface registers reach clk through their test
# clock muxes, on branches of their own, so each group ends in a lockup latch.
set register_flops [clock_cone [[$block findBTerm reg_clk] getNet]]
set sensor_flops [clock_cone [unbuffered [[$block findBTerm therm_clk] getNet]]]
set grouped [dict create]
foreach inst [concat $register_flops $sensor_flops] { dict set grouped [$inst getName] 1 }
set core_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $grouped [$inst getName]]} {
    lappend core_flops $inst
  }
}
utl::info FLW 951 "top scan: [llength $core_flops] core, [llength $register_flops] register-port and [llength $sensor_flops] sensor-interface flops"

# slices by name, chains 4s to 4s+3 end in slice s
set slices {}
foreach index {0 1 2 3} {
  set slice [$block findInst u_slice$index]
  if {$slice eq "NULL"} {
    utl::error FLW 952 "top scan: no u_slice$index"
  }
  lappend slices $slice
}

# the core flops in quadrants, west and east, then north and south, each quadrant to its slice
# Each quadrant is cut into four bands along y, so that every chain's share
# reaches the middle of the die, where the scan pins are. Cut along x, the
# outer shares began 250 um or more from their scan input (scan_in[8] missed
# func setup by 39 ps through its repeaters, fourth build).
set quadrants {}
lassign [split_by $core_flops 0 2] west east
lassign [split_by $west 1 2] south_west north_west
lassign [split_by $east 1 2] south_east north_east
set quadrants [list $north_west $north_east $south_west $south_east]

set band [expr {round(5.4 * $dbu)}]
set tail_length 8
set chain_heads [dict create 0 $sensor_flops 8 $register_flops]

for {set chain 0} {$chain < 16} {incr chain} {
  set slice [lindex $slices [expr {$chain / 4}]]
  set slice_chain [expr {$chain % 4}]
  set carried {}
  foreach member {0 1 2 3} {
    set head [expr {4 * ($chain / 4) + $member}]
    lappend carried [expr {[dict exists $chain_heads $head] ? [llength [dict get $chain_heads $head]] : 0}]
  }
  set share [lindex [split_by [lindex $quadrants [expr {$chain / 4}]] 1 4 $carried] $slice_chain]

  # segments of one clock branch each, a lockup latch after every one
  # The chain starts on clk at the flop nearest its scan input pin, so that
  # the port's path stays within clk, and the register-port or sensor group
  # follows the core share.
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_box [[lindex [$in_port getBPins] 0] getBBox]
  set in_x [expr {([$in_box xMin] + [$in_box xMax]) / 2}]
  set in_y [expr {([$in_box yMin] + [$in_box yMax]) / 2}]

  # the chain ends on the share's flops nearest its scan output pin
  # The slice's scan output lies up to 306 um from the scan pins. Driven
  # straight to the port it missed func setup by 57 ps (fourth build), so the
  # chain leaves the slice into the last $tail_length flops of its share, and
  # the last of them, beside the pin, drives the port.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_box [[lindex [$out_port getBPins] 0] getBBox]
  set out_x [expr {([$out_box xMin] + [$out_box xMax]) / 2}]
  set out_y [expr {([$out_box yMin] + [$out_box yMax]) / 2}]
  set by_distance [lsort -integer -index 1 [lmap flop $share {
    lassign [centre $flop] x y
    list $flop [expr {abs($x - $out_x) + abs($y - $out_y)}]
  }]]
  set tail [lmap item [lrange $by_distance 0 [expr {$tail_length - 1}]] { lindex $item 0 }]
  set share [lmap item [lrange $by_distance $tail_length end] { lindex $item 0 }]
  set tail [keep_first_stage_inside [lreverse [serpentine_from $tail $band $out_x $out_y]]]

  set segments [list [keep_first_stage_inside [serpentine_from $share $band $in_x $in_y]]]
  if {[dict exists $chain_heads $chain] && [llength [dict get $chain_heads $chain]] > 0} {
    lassign [centre [lindex $segments end end]] last_x last_y
    lappend segments [keep_first_stage_inside [serpentine_from [dict get $chain_heads $chain] $band $last_x $last_y]]
  }

  # the scan input leaves the slice's pin as the RTL connected it
  set slice_in [$slice findITerm "scan_in\[$slice_chain\]"]
  set port_net [$in_port getNet]
  set old_net [$slice_in getNet]
  $slice_in disconnect
  if {$old_net ne "NULL" && $old_net ne $port_net} {
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} { remove_dangling $block [$iterm getInst] }
    }
  }

  # the scan input through a buffer at the pin
  # buffer_ports buffered the port towards the slice pin, and that buffer went
  # with the old net above, so the chain gets its own.
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      set old [$iterm getInst]
      $iterm disconnect
      remove_dangling $block $old
    }
  }
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$in_buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm Y] connect $previous
  $in_buffer setLocation [$in_box xMin] [expr {[$in_box yMax] + round(1.08 * $dbu)}]
  $in_buffer setPlacementStatus PLACED
  set segment_index 0
  foreach segment $segments {
    foreach inst $segment {
      [$inst findITerm SI] connect $previous
      set previous [driver_net $block [$inst findITerm QN] "[$inst getName]_scan_qn"]
    }
    set last [lindex $segment end]
    set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$segment_index"]
    [$lockup findITerm D] connect $previous
    [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
    set previous [odb::dbNet_create $block "scan_lockup_${chain}_${segment_index}_q"]
    [$lockup findITerm Q] connect $previous
    lassign [centre $last] x y
    $lockup setLocation $x $y
    $lockup setPlacementStatus PLACED
    incr segment_index
  }

  # the slice chain behind an AND with scan_en, which holds the slice's scan
  # input low in functional operation as the RTL ties it
  set gate [odb::dbInst_create $block $gate_master "scan_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [[$slice findITerm scan_en] getNet]
  set gated [odb::dbNet_create $block "scan_gated_$chain"]
  [$gate findITerm Y] connect $gated
  $slice_in connect $gated
  lassign [centre $lockup] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  # the slice's scan output through a lockup latch into the tail, and the
  # tail's last flop to the top port through a buffer at the pin
  # The latch takes the slice's clock net here, and the clock tree moves it
  # onto a leaf of the top's register tree beside the slice's pin.
  set slice_out [$slice findITerm "scan_out\[$slice_chain\]"]
  set out_net [$slice_out getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "u_slice[expr {$chain / 4}]_scan_out_$slice_chain"]
    $slice_out connect $out_net
  }
  set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_slice"]
  [$lockup findITerm D] connect $out_net
  [$lockup findITerm CLK] connect [[$slice findITerm clk] getNet]
  set previous [odb::dbNet_create $block "scan_lockup_${chain}_slice_q"]
  [$lockup findITerm Q] connect $previous
  lassign [$slice_out getAvgXY] found x y
  $lockup setLocation $x $y
  $lockup setPlacementStatus PLACED
  foreach inst $tail {
    [$inst findITerm SI] connect $previous
    set previous [driver_net $block [$inst findITerm QN] "[$inst getName]_scan_qn"]
  }
  set out_net $previous
  set port $out_port
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set old [$iterm getInst]
      $iterm disconnect
      remove_dangling $block $old
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $out_net
  [$buffer findITerm Y] connect $port_net
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + round(1.08 * $dbu)}]
  $buffer setPlacementStatus PLACED

  set flops 0
  foreach segment $segments { incr flops [llength $segment] }
  utl::info FLW 953 "top scan chain $chain: $flops flops in [llength $segments] segments, then u_slice[expr {$chain / 4}] chain $slice_chain, then [llength $tail] flops"
}
