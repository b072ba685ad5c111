# Slice trunk and H-tree, sourced by the clock-tree hook once the register
# tree is built. The clock runs from the port at the south channel mouth up
# the channel into the spine, then along the free band above the spine's
# macros to the x of the slice clock pins, and down or up to each pin.

proc slice_pin_arrival {name} {
  set pin [sta::find_pin "$name/clk"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [dict get $times clk $::mtt_clock_corner]
}

proc slice_arrivals {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals {}
  foreach name $::mtt_slice_clock_pins {
    dict set arrivals $name [slice_pin_arrival $name]
  }
  return $arrivals
}

proc register_mean {} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  return [dict get $means $::mtt_clock_corner]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# buffer in front of a net's loads, at the given place
proc buffer_before {block master loads source x y name} {
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# registers' latency behind the slice clock pin, from the slice's slow view
set internal_latency ""
foreach library $::env(SLOW_LIB_FILES) {
  if {![string match *mtt_slice* [file tail $library]]} { continue }
  set channel [open $library]
  set text [read $channel]
  close $channel
  set paths {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {[regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      lappend paths $value
    }
  }
  if {[llength $paths] == 2} {
    set internal_latency [expr {[mean $paths] * 1e-12}]
  }
}
if {$internal_latency eq ""} {
  utl::error FLW 966 "clock tree: no clock-tree path for the slice clock pin in SLOW_LIB_FILES"
}

# ends of the tree
set port_term [$block findBTerm clk]
set port_box [[lindex [$port_term getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [$port_box yMax]

set slice_pins {}
set north_edge {}
set south_edge {}
foreach name $::mtt_slice_clock_pins {
  set iterm [[$block findInst $name] findITerm clk]
  lassign [pin_centre $iterm] x y
  lappend slice_pins [list $name $x $y]
  if {$y > [[$block getDieArea] yMax] / 2} {
    lappend north_edge $y
  } else {
    lappend south_edge $y
  }
}
set north_edge [tcl::mathfunc::min {*}$north_edge]
set south_edge [tcl::mathfunc::max {*}$south_edge]

# the spine's macros, which the trunk and arms keep off
set spine_macros {}
set spine_top $south_edge
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "mtt_slice"} { continue }
  set box [$inst getBBox]
  lappend spine_macros $box
  set spine_top [expr {max($spine_top, [$box yMax])}]
}
set arm_y [expr {($spine_top + $north_edge) / 2}]
set step [expr {round(150 * $dbu)}]
set clearance [expr {round(3 * $dbu)}]

proc in_macro {macros x y} {
  foreach box $macros {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return $box
    }
  }
  return ""
}

# trunk up the south channel
set source [$port_term getNet]
set trunk_loads {}
set index 0
set y [expr {$port_y + round(20 * $dbu)}]
set head ""
while {1} {
  if {$y >= $arm_y} {
    set y $arm_y
  }
  set box [in_macro $spine_macros $port_x $y]
  if {$box ne ""} {
    set y [expr {[$box yMax] + $clearance}]
  }
  set buffer [odb::dbInst_create $block $clock_buffer "slice_clock_trunk_$index"]
  set net [clock_net $block "slice_clock_trunk_net_$index"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  place_at $buffer $port_x $y
  if {$head eq ""} {
    set head $buffer
  }
  set source $net
  incr index
  if {$y >= $arm_y} {
    break
  }
  incr y $step
}
set centre_net $source

# arms along the band and legs to the pins
set arm_step [expr {round(180 * $dbu)}]
set legs {}
foreach side {west east} {
  set pins {}
  foreach entry $slice_pins {
    if {($side eq "west") == ([lindex $entry 1] < $port_x)} {
      lappend pins $entry
    }
  }
  if {[llength $pins] == 0} { continue }
  set target_x [expr {round([mean [lmap entry $pins {lindex $entry 1}]])}]
  set direction [expr {$target_x < $port_x ? -1 : 1}]
  set source $centre_net
  set x $port_x
  set index 0
  while {$x != $target_x} {
    set x [expr {$x + $direction * $arm_step}]
    if {($x - $target_x) * $direction > 0} {
      set x $target_x
    }
    set buffer [odb::dbInst_create $block $clock_buffer "slice_clock_${side}_$index"]
    set net [clock_net $block "slice_clock_${side}_net_$index"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    place_at $buffer $x $arm_y
    set source $net
    incr index
  }
  foreach entry $pins {
    lassign $entry name pin_x pin_y
    set leg_y [expr {$pin_y > $arm_y ? $pin_y - round(6 * $dbu) : $pin_y + round(6 * $dbu)}]
    set buffer [odb::dbInst_create $block $clock_buffer "slice_clock_leg_$name"]
    set net [clock_net $block "slice_clock_leg_net_$name"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    [[$block findInst $name] findITerm clk] connect $net
    place_at $buffer $pin_x $leg_y
    dict set legs $name [list $buffer $source]
  }
}

# The legs differ in length, so a buffer goes in front of each leg that is
# more than 10 ps earlier than the latest.
for {set round 0} {$round < 6} {incr round} {
  set arrivals [slice_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set added 0
  dict for {name arrival} $arrivals {
    if {$latest - $arrival <= 10e-12} { continue }
    lassign [dict get $legs $name] leg source
    set location [$leg getLocation]
    buffer_before $block $clock_buffer [list [$leg findITerm A]] $source {*}$location "slice_clock_leg_delay_${name}_$round"
    incr added
  }
  if {$added == 0} { break }
}
set arrivals [slice_arrivals]
utl::info FLW 967 [format "clock tree: slice clock pins at %s ps" \
  [join [lmap value [dict values $arrivals] {format %.1f [expr {$value * 1e12}]}] ", "]]

# The top's registers are balanced to the slice registers, which sit the
# view's clock-tree path behind their pins.
set slice_latency [expr {[mean [dict values $arrivals]] + $internal_latency}]
set register_latency [register_mean]
utl::info FLW 968 [format "clock tree: slice registers %.1f ps (pin %.1f, view %.1f), top registers %.1f ps" \
  [expr {$slice_latency * 1e12}] [expr {[mean [dict values $arrivals]] * 1e12}] [expr {$internal_latency * 1e12}] \
  [expr {$register_latency * 1e12}]]

set port_net [$port_term getNet]
set slice_first $head
set stage 0
for {set round 0} {$round < 10} {incr round} {
  set gap [expr {$slice_latency - $register_latency}]
  if {abs($gap) < 20e-12} { break }

  # Delay buffers are put in at the port, in front of the registers' tree
  # when the registers are early, or in front of the slice trunk. Each round
  # adds most of the gap at once, at about 28 ps a buffer.
  set count [expr {max(1, int(0.7 * abs($gap) / 28e-12))}]
  for {set added 0} {$added < $count} {incr added} {
    set stage_y [expr {$port_y + round((2 + $stage * 0.27) * $dbu)}]
    if {$gap > 0} {
      set loads {}
      foreach iterm [$port_net getITerms] {
        if {[$iterm getInst] ne $slice_first} {
          lappend loads $iterm
        }
      }
      buffer_before $block $clock_buffer $loads $port_net [expr {$port_x - round(4 * $dbu)}] $stage_y "register_clock_delay_$stage"
    } else {
      set slice_first [buffer_before $block $clock_buffer [list [$slice_first findITerm A]] $port_net \
        [expr {$port_x + round(4 * $dbu)}] $stage_y "slice_clock_delay_$stage"]
    }
    incr stage
  }

  set arrivals [slice_arrivals]
  set slice_latency [expr {[mean [dict values $arrivals]] + $internal_latency}]
  set register_latency [register_mean]
  utl::info FLW 969 [format "clock tree: %d delay buffers, slice registers %.1f ps, top registers %.1f ps" \
    $stage [expr {$slice_latency * 1e12}] [expr {$register_latency * 1e12}]]
}
