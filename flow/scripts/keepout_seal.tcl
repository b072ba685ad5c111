# Sensor keep-out at routing: procedures shared by the routes of the top.
#
# The floorplan (flow/mtt_top/floorplan.tcl) closes M1 to M5 over the sensor
# and its 4 um halo with routing obstructions, except one column over each
# signal pin, on M4 at the pin and on M5 from the pin up to 0.35 um above it,
# for the sensor's own nets. Nothing in an obstruction names a net, so any
# net can take a column: the closing ECO's route of every signal net took
# net31110 through the M5 column over threshold[1] to change M6 tracks.
#
# Once the sensor's nets are routed, each M5 column is sealed before a route:
# obstructions cover the column except a window around the M5 shapes of the
# pin's own net (its wires and the M5 plates of its vias), KEEPOUT_GAP um
# (0.075) wider on each side. The technology sets USEMINSPACING OBS OFF, so
# the router holds a wire 0.072 um from an obstruction 0.025 um wide or
# more (M5's spacing table). A wire of another net beside the sensor net's
# needs 0.024 um to it, 0.024 um of width and 0.072 um to the seal: 0.12 um,
# more than the gap; past a line end the end-of-line keep-out asks 0.048 um
# and the seal leaves 0.027. The sensor net's own shapes stand 0.075 um from
# the seal, beyond the 0.072 um that the router asks, so the seal adds no
# violation to them. The seals are taken away after the route, so that the
# database keeps the floorplan's obstructions only.

# the sensor instance, or "NULL"
proc keepout_sensor {block} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "thermal_sensor"} {
      return $inst
    }
  }
  return NULL
}

# the sensor's own signal nets, as a dict of net name to 1
proc keepout_own_nets {block} {
  set own [dict create]
  set sensor [keepout_sensor $block]
  if {$sensor eq "NULL"} {
    return $own
  }
  foreach iterm [$sensor getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set own [$net getName] 1
    }
  }
  return $own
}

# the M5 columns as {net llx lly urx ury}, drawn as the floorplan draws them
proc keepout_columns {block} {
  set dbu [$block getDbUnitsPerMicron]
  set sensor [keepout_sensor $block]
  if {$sensor eq "NULL"} {
    return {}
  }
  set margin [expr {round(0.1 * $dbu)}]
  set sensor_box [$sensor getBBox]
  set pin_lly [$sensor_box yMax]
  set pin_ury [$sensor_box yMin]
  set pins {}
  foreach iterm [$sensor getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    lappend pins [list [$iterm getNet] [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
    set pin_lly [expr {min($pin_lly, [$box yMin] - $margin)}]
    set pin_ury [expr {max($pin_ury, [$box yMax] + $margin)}]
  }
  set column_ury [expr {$pin_ury + round(0.35 * $dbu)}]
  set columns {}
  foreach pin $pins {
    lassign $pin net llx urx
    lappend columns [list $net $llx $pin_lly $urx $column_ury]
  }
  return $columns
}

# bounding boxes {llx lly urx ury} of a net's routed shapes on LAYER (vias
# count with their plate on that layer)
proc keepout_net_boxes {net layer} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set point [$path_shape cget -point]
        set x [$point getX]
        set y [$point getY]
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $layer} {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      } elseif {[$shape getTechLayer] eq $layer} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

# Seals each M5 column around its own net's M5 shapes; returns the new
# obstructions. A column whose net has no M5 shape in it stays open, and is
# named in the log.
proc keepout_seal {block} {
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round(([info exists ::env(KEEPOUT_GAP)] ? $::env(KEEPOUT_GAP) : 0.075) * $dbu)}]
  set reach [expr {round(0.1 * $dbu)}]
  set m5 [[[ord::get_db] getTech] findLayer M5]
  set created {}
  set sealed 0
  set open {}
  foreach column [keepout_columns $block] {
    lassign $column net llx lly urx ury
    set window {}
    if {$net ne "NULL"} {
      foreach box [keepout_net_boxes $net $m5] {
        lassign $box x0 y0 x1 y1
        if {$x1 <= $llx || $x0 >= $urx || $y1 <= $lly || $y0 >= $ury} {
          continue
        }
        if {$window eq ""} {
          set window [list $x0 $y0 $x1 $y1]
        } else {
          lassign $window w0 w1 w2 w3
          set window [list [expr {min($w0, $x0)}] [expr {min($w1, $y0)}] [expr {max($w2, $x1)}] [expr {max($w3, $y1)}]]
        }
      }
    }
    if {$window eq ""} {
      lappend open [expr {$net eq "NULL" ? "unconnected pin" : [$net getName]}]
      continue
    }
    lassign $window w0 w1 w2 w3
    set w0 [expr {max($llx, $w0 - $gap)}]
    set w1 [expr {max($lly, $w1 - $gap)}]
    set w2 [expr {min($urx, $w2 + $gap)}]
    set w3 [expr {min($ury, $w3 + $gap)}]
    # The pieces reach 0.1 um past the column into the floorplan's
    # obstructions, so that none is narrower than 0.025 um, below which the
    # router would ask only 0.024 um of spacing from it.
    set x0 [expr {$llx - $reach}]
    set y0 [expr {$lly - $reach}]
    set x1 [expr {$urx + $reach}]
    set y1 [expr {$ury + $reach}]
    foreach rect [list [list $x0 $y0 $w0 $y1] [list $w2 $y0 $x1 $y1] \
                    [list $w0 $y0 $w2 $w1] [list $w0 $w3 $w2 $y1]] {
      lassign $rect x0 y0 x1 y1
      if {$x1 > $x0 && $y1 > $y0} {
        lappend created [odb::dbObstruction_create $block $m5 $x0 $y0 $x1 $y1]
      }
    }
    incr sealed
  }
  utl::info FLW 980 [format "sensor keep-out: %d M5 columns sealed around their own nets' shapes (%d obstructions)%s" \
    $sealed [llength $created] [expr {[llength $open] ? ", open: [join $open {, }]" : ""}]]
  return $created
}

proc keepout_unseal {obstructions} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}

# other nets' routed shapes on M1 to M5 over the sensor or its 4 um halo, as
# {count nets first}: the rule of the requirements' sensor keep-out, read as
# scripts/check_targets.tcl reads it
proc keepout_intruders {block} {
  set dbu [$block getDbUnitsPerMicron]
  set sensor [keepout_sensor $block]
  if {$sensor eq "NULL"} {
    return [list 0 {} ""]
  }
  set halo [expr {round(4.0 * $dbu)}]
  set box [$sensor getBBox]
  set kx0 [expr {[$box xMin] - $halo}]
  set ky0 [expr {[$box yMin] - $halo}]
  set kx1 [expr {[$box xMax] + $halo}]
  set ky1 [expr {[$box yMax] + $halo}]
  set own [keepout_own_nets $block]
  set count 0
  set nets {}
  set first ""
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $own [$net getName]]} {
      continue
    }
    set hit 0
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape xMax] <= $kx0 || [$shape xMin] >= $kx1 || [$shape yMax] <= $ky0 || [$shape yMin] >= $ky1} {
          continue
        }
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          set level [[$via getBottomLayer] getRoutingLevel]
        } else {
          set level [[$shape getTechLayer] getRoutingLevel]
        }
        if {$level <= 5} {
          incr count
          set hit 1
          if {$first eq ""} {
            set first [format "%s at (%.3f %.3f)" [$net getName] [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}]]
          }
        }
      }
    }
    if {$hit} {
      lappend nets $net
    }
  }
  return [list $count $nets $first]
}
