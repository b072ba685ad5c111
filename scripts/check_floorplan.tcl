read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set design [$block getName]
set failures 0

proc fail {message} {
  global failures design
  utl::warn FLW 971 "$design: $message"
  incr failures
}

source [file join [file dirname [info script]] check_procs.tcl]

proc signal_pins {} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {SIGNAL CLOCK}} {
      lappend found $bterm
    }
  }
  return $found
}

proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return ""
  }
  return [[lindex $pins 0] getBBox]
}

proc pin_edge {box} {
  global die
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

proc inside {box x y} {
  return [expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}]
}

# routing layers
# The global router reads these settings, so they are held here as the flow
# sets them, and every pin must lie within them.
set layers {mtt_slice {M2 M6} mtt_top {M2 M7}}
lassign [dict get $layers $design] lowest highest
if {$::env(MIN_ROUTING_LAYER) ne $lowest || $::env(MAX_ROUTING_LAYER) ne $highest} {
  fail "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not $lowest to $highest"
}
set lowest_level [[$tech findLayer $lowest] getRoutingLevel]
set highest_level [[$tech findLayer $highest] getRoutingLevel]
foreach bterm [signal_pins] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $lowest_level || $level > $highest_level} {
        fail "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}

if {$design eq "mtt_slice"} {

  # utilization
  # Cells, taps and macros over the core, as placed, fill left out. The outline is sized
  # from an estimate of the cell area and rounded up to whole rows and sites,
  # and one point is about 330 um2, a tenth of the slice's logic. A slice
  # within one point of 53% keeps its outline.
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} { continue }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  # The outline was sized at placement, so the routed database's figure, with
  # the clock tree and repairs in it, is reported beside it and not judged.
  set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
  if {[info exists ::env(CHECK_UTILIZATION)] && $::env(CHECK_UTILIZATION) eq "report"} {
    utl::info FLW 975 [format "$design: utilization %.1f%% (routed, reported only)" $utilization]
  } else {
    if {abs($utilization - 53.0) > 1.0} {
      fail [format "utilization %.1f%%, outside 53%% +/- 1" $utilization]
    }
    utl::info FLW 972 [format "$design: utilization %.1f%%" $utilization]
  }

  # pin side
  # The spine edge is the south edge, and its east end faces the die centre
  # in every orientation that the top uses. The clock pin may be moved off
  # the middle by at most half an M5 strap pitch to clear a strap.
  set width [um [$die dx]]
  set window 100.0
  foreach bterm [signal_pins] {
    set name [$bterm getName]
    set box [pin_box $bterm]
    if {$box eq ""} {
      fail "pin $name is not placed"
      continue
    }
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[pin_edge $box] ne "south"} {
      fail "pin $name is on the [pin_edge $box] edge, not the spine edge"
    } elseif {$name eq "clk"} {
      if {abs($x - $width / 2) > 1.08} {
        fail [format "clock pin at x %.3f, not at the middle %.3f" $x [expr {$width / 2}]]
      }
    } elseif {$x < $width - $window} {
      fail [format "pin $name at x %.3f, outside the %.0f um nearest the die centre" $x $window]
    }
  }

  # extent banks in facing pairs
  set banks [lsort -integer -index 1 [lmap inst [instances_of fakeram_256x128] {
    list $inst [[$inst getBBox] xMin]
  }]]
  if {[llength $banks] != 8} {
    fail "[llength $banks] extent banks, not 8"
  }
  foreach {west east} $banks {
    set west [lindex $west 0]
    set east [lindex $east 0]
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      fail "banks [$west getName] and [$east getName] are [$west getOrient] and [$east getOrient], not a facing pair MY and R0"
    }
  }

  # scan chains
  # A chain is traced from scan_in through each flop's QN to the next SI,
  # across any buffers and inverters that repair put on the way.
  proc next_stops {net depth} {
    set stops {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend stops $inst
      } elseif {[regexp {^(BUF|INV|HB[0-9])} $master] && $depth < 16} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend stops {*}[next_stops [$output getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend stops $bterm
      }
    }
    return $stops
  }

  set chains 4
  set lengths {}
  set on_chain 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      fail "no port scan_in\[$chain\]"
      continue
    }
    set net [$port getNet]
    set length 0
    set seen [dict create]
    while 1 {
      set stops [next_stops $net 0]
      if {[llength $stops] != 1} {
        fail "chain $chain forks or breaks after $length flops ([llength $stops] next stops)"
        break
      }
      set stop [lindex $stops 0]
      if {[string match *dbBTerm* $stop]} {
        if {[$stop getName] ne "scan_out\[$chain\]"} {
          fail "chain $chain ends at [$stop getName]"
        }
        break
      }
      if {[dict exists $seen $stop]} {
        fail "chain $chain loops at [$stop getName]"
        break
      }
      dict set seen $stop 1
      incr length
      set net [[$stop findITerm QN] getNet]
    }
    lappend lengths $length
    incr on_chain $length
  }
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  set lengths [lsort -integer $lengths]
  utl::info FLW 973 "$design: scan chains of [join $lengths {, }] flops, $flops scan flops"
  if {$on_chain != $flops} {
    fail "$on_chain of $flops scan flops are on the chains"
  }
  # Stitching deals the flops out evenly, so the chains differ by one at most.
  if {[llength $lengths] == $chains && [lindex $lengths end] - [lindex $lengths 0] > 1} {
    fail "chains of [lindex $lengths 0] to [lindex $lengths end] flops are not balanced"
  }
}

if {$design eq "mtt_top"} {

  # slice placement
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set slice_places {
    u_slice0 {west north R0}
    u_slice1 {east north MY}
    u_slice2 {west south MX}
    u_slice3 {east south R180}
  }
  dict for {name place} $slice_places {
    lassign $place side half orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "no instance $name"
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set placed_side [expr {$x < $centre_x ? "west" : "east"}]
    set placed_half [expr {$y > $centre_y ? "north" : "south"}]
    if {$placed_side ne $side || $placed_half ne $half || [$inst getOrient] ne $orient} {
      fail "$name is $placed_half-$placed_side in [$inst getOrient], not $half-$side in $orient"
    }
  }

  # pin sides
  set edges {
    north {req_valid req_ready req_data* seg_valid seg_ready seg_data*}
    east {axi_* pld_out_*}
    west {pld_in_*}
    south {reg_* therm_* clk rst_n scan_en test_mode scan_in* scan_out*}
  }
  foreach bterm [signal_pins] {
    set name [$bterm getName]
    set expected ""
    dict for {edge patterns} $edges {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set expected $edge
        }
      }
    }
    set box [pin_box $bterm]
    if {$expected eq ""} {
      fail "port $name is not in the port table"
    } elseif {$box eq ""} {
      fail "port $name is not placed"
    } elseif {[pin_edge $box] ne $expected} {
      fail "port $name is on the [pin_edge $box] edge, not the $expected edge"
    }
  }

  # sensor position and keep-out
  set sensor [lindex [instances_of thermal_sensor] 0]
  set sensor_box [$sensor getBBox]
  set sensor_x [um [expr {([$sensor_box xMin] + [$sensor_box xMax]) / 2}]]
  if {abs($sensor_x - 0.4 * [um [$die dx]]) > 0.5} {
    fail [format "sensor centre at x %.2f, not at 40%% of the die width" $sensor_x]
  }
  set halo [expr {round(4.0 * $dbu)}]
  set keep [odb::Rect]
  $keep init [expr {[$sensor_box xMin] - $halo}] [expr {[$sensor_box yMin] - $halo}] \
    [expr {[$sensor_box xMax] + $halo}] [expr {[$sensor_box yMax] + $halo}]
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keep]} {
      fail "row [$row getName] reaches into the sensor keep-out"
    }
  }

  # Cells are judged once they are legalized. After global placement alone
  # their positions are provisional, and the rows above decide where they can
  # go.
  if {$::env(CHECK_PLACEMENT) eq "legal"} {
    set intruders 0
    foreach inst [$block getInsts] {
      if {$inst ne $sensor && [$inst isPlaced] && [overlaps [$inst getBBox] $keep]} {
        if {$intruders < 10} {
          fail "[$inst getName] lies within 4 um of the sensor"
        }
        incr intruders
      }
    }
    if {$intruders >= 10} {
      fail "$intruders instances in all lie within 4 um of the sensor"
    }
  }

  # Signal routing may reach the sensor only from above its signal pins, on
  # M4 and M5. The blockage is sampled every 0.1 um over the keep-out.
  set access [odb::Rect]
  $access init [$sensor_box xMax] [$sensor_box yMax] [$sensor_box xMin] [$sensor_box yMin]
  foreach iterm [$sensor getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    $access init [expr {min([$access xMin], [$box xMin]) }] [expr {min([$access yMin], [$box yMin])}] \
      [expr {max([$access xMax], [$box xMax])}] [$keep yMax]
  }
  $access init [expr {[$access xMin] - $dbu}] [expr {[$access yMin] - $dbu}] [expr {[$access xMax] + $dbu}] [$keep yMax]
  set step [expr {round(0.1 * $dbu)}]
  foreach layer_name {M1 M2 M3 M4 M5} {
    set layer [$tech findLayer $layer_name]
    set boxes {}
    foreach obstruction [$block getObstructions] {
      if {[[$obstruction getBBox] getTechLayer] eq $layer} {
        lappend boxes [$obstruction getBBox]
      }
    }
    set open 0
    for {set x [expr {[$keep xMin] + $step / 2}]} {$x < [$keep xMax]} {incr x $step} {
      for {set y [expr {[$keep yMin] + $step / 2}]} {$y < [$keep yMax]} {incr y $step} {
        if {$layer_name in {M4 M5} && [inside $access $x $y]} {
          continue
        }
        set covered 0
        foreach box $boxes {
          if {[inside $box $x $y]} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          incr open
        }
      }
    }
    if {$open > 0} {
      fail [format "%.2f um2 of the sensor keep-out is open to routing on %s" [expr {$open * 0.01}] $layer_name]
    }
  }

  # Supply wires on M1 to M5 may touch the keep-out only on the sensor's own
  # supply pins.
  set supply_pins {}
  foreach iterm [$sensor getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      foreach geometry [$iterm getGeometries] {
        lappend supply_pins [lindex $geometry 1]
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set layers_touched {}
        if {[$wire isVia]} {
          set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
          set layers_touched [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers_touched [list [[$wire getTechLayer] getName]]
        }
        if {![overlaps $wire $keep] || [llength [lsearch -all -inline -regexp $layers_touched {^M[1-5]$}]] == 0} {
          continue
        }
        set on_pin 0
        foreach box $supply_pins {
          if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
            set on_pin 1
          }
        }
        if {!$on_pin} {
          fail [format "[$net getName] wire on %s at (%.3f %.3f) crosses the sensor keep-out" \
            [join $layers_touched /] [um [$wire xMin]] [um [$wire yMin]]]
        }
      }
    }
  }
}

if {$failures > 0} {
  utl::error FLW 970 "$design: $failures floorplan and scan checks failed"
}
utl::info FLW 974 "$design: floorplan and scan checks passed"
