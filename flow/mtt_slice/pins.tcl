set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# pin window
# Every signal pin lies on the south edge, within the 100 um at its east end,
# which faces the centre of the top. The clock pin is at the middle of the edge.
set window 100.0
set corner_gap 2.0
set group_gap 1.152
set pin_length 0.288

# Every pin is on M5, one wire wide, 0.096 um (2 tracks) from the next.
# Mirrored in x, pins on M3 and M5 can't both lie on the top's tracks, whose
# offsets are a quarter pitch on both layers, and an off-track pin has no
# access point at the top (DRT-0073). Pins on M5 alone are on track once the
# top moves a mirrored slice 12 nm.
set pin_pitch 0.096
set pin_width 0.024

# port groups, west to east
set groups {
  {rst_n scan_en test_mode scan_in* scan_out*}
  {seg_valid seg_ready seg_data*}
  {disp_valid disp_ready disp_data*}
  {fill_valid fill_ready fill_kind* fill_index* fill_last fill_data* fill_done}
}

set order {}
foreach group $groups {
  foreach pattern $group {
    set names {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    lappend order {*}[lsort -dictionary $names]
  }
  lappend order ""
}

# M5 supply straps
# A pin on M5 must not sit under a strap, or its route would have to leave M5
# at the core edge.
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
      }
    }
  }
}

proc on_track {layer x} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$grid getGridX] first second
  set x [expr {round($x * $dbu)}]
  return [expr {($first + round(($x - $first) / double($second - $first)) * ($second - $first)) / double($dbu)}]
}

proc clear_of {straps x clearance} {
  foreach strap $straps {
    lassign $strap low high
    if {$x + $clearance > $low && $x - $clearance < $high} { return 0 }
  }
  return 1
}

# signal pins, placed from the east end
set die_x1 [expr {[$die xMax] / double($dbu)}]
set x [expr {$die_x1 - $corner_gap}]
foreach name [lreverse [lrange $order 0 end-1]] {
  if {$name eq ""} {
    set x [expr {$x - $group_gap}]
    continue
  }
  while 1 {
    set pin_x [on_track M5 $x]
    set x [expr {$x - $pin_pitch}]
    if {[clear_of $straps $pin_x 0.048]} { break }
  }
  place_pin -pin_name $name -layer M5 -location [list $pin_x [expr {$pin_length / 2}]] \
    -pin_size [list $pin_width $pin_length] -force_to_die_boundary
}
set span [expr {$die_x1 - $x}]
if {$span > $window} {
  utl::error FLW 901 "slice pins need [format %.1f $span] um of the south edge, more than $window um"
}
utl::info FLW 902 "[llength [lsearch -all -not $order {}]] signal pins over [format %.1f $span] um of the south edge"

# clock pin
set x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
while {![clear_of $straps [on_track M5 $x] 0.048]} { set x [expr {$x + 0.048}] }
place_pin -pin_name clk -layer M5 -location [list [on_track M5 $x] [expr {$pin_length / 2}]] \
  -pin_size [list $pin_width $pin_length] -force_to_die_boundary
