# A case from tests/cases loads and edits the database before it sources this script.
if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(CHECK_DB)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set design [$block getName]
set failures 0

proc target {name figure pass} {
  global failures design
  puts [format "%-12s %-11s %-78s %s" $design $name $figure [expr {$pass ? "PASS" : "FAIL"}]]
  if {!$pass} {
    incr failures
  }
}

source [file join [file dirname [info script]] check_procs.tcl]

# logic cells: standard cells other than taps, fill and decaps
proc is_logic {master} {
  return [expr {[string match CORE* [$master getType]] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# SLVT share
# At the top only the top's own cells count, since each slice is judged on its own database.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_logic $master]} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
target slvt [format "%.1f%% (%d SLVT of %d logic cells), limit 25%%" $share $slvt $cells] \
  [expr {$cells > 0 && $share <= 25.0}]

if {$design eq "mtt_slice"} {

  # utilization
  # The plan sizes the core for the SRAMs and the logic cells together, so
  # macros count as used area. The plan states no tolerance. Three points
  # allow for the cells that the clock tree and repair add after the outline
  # is fixed.
  set logic_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[is_logic $master]} {
      set logic_area [expr {$logic_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * ($logic_area + $macro_area) / $core_area}]
  set logic_share [expr {100.0 * $logic_area / ($core_area - $macro_area)}]
  target utilization [format "%.1f%% (%.0f cells + %.0f macros of %.0f um2 core; cells %.1f%% of the rest), 53 +/- 3" \
    $utilization $logic_area $macro_area $core_area $logic_share] [expr {abs($utilization - 53.0) <= 3.0}]
}

if {$design eq "mtt_top"} {

  # outline
  set ratio [expr {double([$die dx]) / [$die dy]}]
  target outline [format "%.2f x %.2f um, %.3f:1, 2:1 +/- 1%%" [um [$die dx]] [um [$die dy]] $ratio] \
    [expr {abs($ratio / 2.0 - 1.0) <= 0.01}]

  # channels between slices
  # Facing slices leave a channel between them. A channel that holds other
  # macros is the spine, and every other channel is a plain one.
  set slices [instances_of mtt_slice]
  set others {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "mtt_slice"} {
      lappend others [$inst getBBox]
    }
  }
  set plain {}
  set spine {}
  foreach a $slices {
    foreach b $slices {
      set box_a [$a getBBox]
      set box_b [$b getBBox]
      set low_x [expr {max([$box_a xMin], [$box_b xMin])}]
      set high_x [expr {min([$box_a xMax], [$box_b xMax])}]
      set low_y [expr {max([$box_a yMin], [$box_b yMin])}]
      set high_y [expr {min([$box_a yMax], [$box_b yMax])}]
      set channel [odb::Rect]
      if {[$box_b xMin] >= [$box_a xMax] && $low_y < $high_y} {
        $channel init [$box_a xMax] $low_y [$box_b xMin] $high_y
        set width [$channel dx]
      } elseif {[$box_b yMin] >= [$box_a yMax] && $low_x < $high_x} {
        $channel init $low_x [$box_a yMax] $high_x [$box_b yMin]
        set width [$channel dy]
      } else {
        continue
      }
      set kind plain
      foreach box $others {
        if {[overlaps $box $channel]} {
          set kind spine
        }
      }
      lappend $kind [format "%.2f" [um $width]]
    }
  }
  set widest [tcl::mathfunc::max 0 {*}$plain]
  target channels [format "plain %s um, limit 12; spine %s um" [join $plain ", "] [join $spine ", "]] \
    [expr {[llength $slices] == 4 && [llength $plain] > 0 && $widest <= 12.0}]

  # payload register stages
  # Each bit is followed from its input port through buffers, inverters and
  # the data pins of flops. Other sinks, such as the clock gate enables on
  # the valid bit and the scan inputs, are side branches and are not followed.
  proc arrivals {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue] > 0} {
      set queue [lassign $queue item]
      lassign $item net stages
      if {$net eq "NULL" || [dict exists $seen $net $stages] || $stages > 8} {
        continue
      }
      dict set seen $net $stages 1
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} {
          lappend found [list [$port getName] $stages]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB[0-9])} $master]} {
          set next $stages
        } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
          set next [expr {$stages + 1}]
        } else {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [list [$output getNet] $next]
          }
        }
      }
    }
    return $found
  }

  set bits 0
  set counts {}
  set faults {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {![string match pld_in_* $name]} {
      continue
    }
    incr bits
    set expected [string map {pld_in_ pld_out_} $name]
    set reached 0
    foreach arrival [arrivals [$port getNet]] {
      lassign $arrival end stages
      if {$end eq $expected} {
        lappend counts $stages
        incr reached
      } elseif {[string match pld_out_* $end]} {
        lappend faults "$name reaches $end"
      }
    }
    if {$reached == 0} {
      lappend faults "$name reaches no $expected"
    }
  }
  set counts [lsort -integer -unique $counts]
  if {[llength $counts] == 0} {
    set counts {none}
  }
  target payload [format "%s to %s stages over %d bits, exactly 3%s" [lindex $counts 0] [lindex $counts end] $bits \
    [expr {[llength $faults] ? "; [llength $faults] faults, first: [lindex $faults 0]" : ""}]] \
    [expr {$bits > 0 && [llength $faults] == 0 && $counts eq "3"}]

  # routing over the sensor
  # No signal wire on M1 to M5 may cross the sensor or its 4 um halo, except
  # the sensor's own nets. A via counts on both of its layers.
  set sensor [lindex [instances_of thermal_sensor] 0]
  if {$sensor eq ""} {
    target keep-out "no thermal_sensor instance" 0
  } else {
    set sensor_box [$sensor getBBox]
    set halo [expr {round(4.0 * $dbu)}]
    set keep [odb::Rect]
    $keep init [expr {[$sensor_box xMin] - $halo}] [expr {[$sensor_box yMin] - $halo}] \
      [expr {[$sensor_box xMax] + $halo}] [expr {[$sensor_box yMax] + $halo}]
    set own [dict create]
    foreach iterm [$sensor getITerms] {
      dict set own [$iterm getNet] 1
    }
    set routed 0
    set intruders 0
    set first ""
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      incr routed
      if {[dict exists $own $net]} {
        continue
      }
      $iterator begin $wire
      while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {![overlaps $shape $keep]} {
            continue
          }
          if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            set levels [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
          } else {
            set levels [[$shape getTechLayer] getRoutingLevel]
          }
          if {[tcl::mathfunc::min {*}$levels] <= 5} {
            incr intruders
            if {$first eq ""} {
              set first [format "%s at (%.3f %.3f)" [$net getName] [um [$shape xMin]] [um [$shape yMin]]]
            }
          }
        }
      }
    }
    if {$routed == 0} {
      target keep-out "no routed signal nets" 0
    } else {
      target keep-out [format "%d intruding shapes on M1-M5 over %d routed nets%s" $intruders $routed \
        [expr {$intruders ? ", first $first" : ""}]] [expr {$intruders == 0}]
    }
  }

  # drop at the sensor's supply pins
  # Sign-off's IR check leaves the voltage at every instance of a supply net
  # in NET.voltage.csv, and the analysis report in NET.log states the supply
  # that it used. The drop is taken as a share of that supply.
  proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
  }

  proc sensor_drop {sensor folder} {
    if {$sensor eq ""} {
      error "no thermal_sensor instance"
    }
    set instance [string map {\\ {}} [$sensor getName]]
    set nets {}
    foreach iterm [$sensor getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        lappend nets [list [$iterm getSigType] [[$iterm getNet] getName]]
      }
    }
    if {[lsort [lmap entry $nets {lindex $entry 0}]] ne {GROUND POWER}} {
      error "sensor supply pins are on [llength $nets] nets, not one power and one ground net"
    }
    set worst 0.0
    set figures {}
    foreach entry [lsort -index 0 -decreasing $nets] {
      lassign $entry type net
      set path [file join $folder $net.voltage.csv]
      if {![file readable $path]} {
        error "no $path"
      }
      set rows [split [string trim [read_text $path]] \n]
      set header [split [lindex $rows 0] ,]
      set voltage ""
      foreach row [lrange $rows 1 end] {
        set fields [split $row ,]
        if {[string map {\\ {}} [lindex $fields [lsearch $header Instance]]] eq $instance} {
          set voltage [lindex $fields [lsearch $header Voltage]]
        }
      }
      if {![string is double -strict $voltage]} {
        error "no voltage at $instance in $path"
      }
      if {$type eq "POWER"} {
        set log [file join $folder $net.log]
        if {![file readable $log] || ![regexp {Supply voltage\s*:\s*([0-9.eE+-]+)} [read_text $log] -> supply]} {
          error "no supply voltage in $log"
        }
        set drop [expr {$supply - $voltage}]
      } else {
        set drop $voltage
      }
      set percent [expr {100.0 * abs($drop) / $supply}]
      set worst [expr {max($worst, $percent)}]
      lappend figures [format "%s %.2f mV %.2f%%" $net [expr {1000.0 * abs($drop)}] $percent]
    }
    return [list $worst [format "%s of %.3f V, limit 1%%" [join $figures ", "] $supply]]
  }

  if {![info exists ::env(CHECK_IR_DIR)]} {
    target sensor-ir "no IR results given (CHECK_IR_DIR)" 0
  } elseif {[catch {sensor_drop $sensor $::env(CHECK_IR_DIR)} result]} {
    target sensor-ir $result 0
  } else {
    lassign $result worst figure
    target sensor-ir $figure [expr {$worst <= 1.0}]
  }
}

if {$failures > 0} {
  utl::error FLW 980 "$design: $failures targets failed"
}
utl::info FLW 981 "$design: targets met"
