# Sign-off feed points are written for every M9 strap of a rail under that
# rail's 16 um bump pads, into the TOML file named by MTT_BUMPS_OUT.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# bump grid
# Each rail has a bump every 50 um in both directions, and the VSS grid is
# offset by half a pitch diagonally from the VDD grid.
set bump_pitch 50.0
set pad_size 16.0
set point_step 2.0
set first {VDD {25.0 25.0} VSS {50.0 50.0}}

proc straps {net_name} {
  global block dbu
  set found {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend found [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  return $found
}

set lines {}
dict for {net start} $first {
  set net_straps [straps $net]
  set points {}
  set pads 0
  lassign $start x0 y0
  for {set x $x0} {$x + $pad_size / 2 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $y0} {$y + $pad_size / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      set pad_llx [expr {$x - $pad_size / 2}]
      set pad_lly [expr {$y - $pad_size / 2}]
      set pad_urx [expr {$x + $pad_size / 2}]
      set pad_ury [expr {$y + $pad_size / 2}]
      set covered 0
      foreach strap $net_straps {
        lassign $strap llx lly urx ury
        set centre [expr {($llx + $urx) / 2}]
        if {$centre < $pad_llx || $centre > $pad_urx} {
          continue
        }
        for {set point_y [expr {$pad_lly + $point_step / 2}]} {$point_y < $pad_ury} {set point_y [expr {$point_y + $point_step}]} {
          if {$point_y >= $lly && $point_y <= $ury} {
            lappend points [format {["M9", %.3f, %.3f]} $centre $point_y]
            set covered 1
          }
        }
      }
      if {!$covered} {
        utl::error FLW 911 "$net bump at ($x, $y) covers no M9 strap of its net"
      }
      incr pads
    }
  }
  utl::info FLW 912 "$net: $pads pads, [llength $points] feed points"
  lappend lines "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}

set channel [open $::env(MTT_BUMPS_OUT) w]
puts $channel "\[power\]"
puts $channel [join $lines "\n"]
close $channel
