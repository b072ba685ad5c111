# The sensor keep-out's seal (flow/scripts/keepout_seal.tcl) on a routed top
# (CHECK_DB), nothing written back:
# - keepout_intruders must find no other net's shape over the sensor or its
#   halo on the unedited database, and must find the wire that
#   KEEPOUT_CASE=intruder adds (an M5 jog of a new net on the track beside
#   threshold[1]'s own wire, as net31110 took on the twelfth pass);
# - each sealed column must leave no place on an M5 track where another
#   net's shape as small as a via's M5 plate (0.024 by 0.054 um) keeps
#   0.024 um from the sensor net's shapes and 0.072 um from the seal's
#   obstructions, the spacing that the router holds from an obstruction
#   0.025 um wide or more. KEEPOUT_GAP=0.2 makes a window that leaves such
#   a place.
# Prints KEEPOUT-SEAL PASS or FAIL, and exits 1 on FAIL.
read_db $::env(CHECK_DB)
source [file join [file dirname [info script]] .. .. flow scripts keepout_seal.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set failures {}

if {[info exists ::env(KEEPOUT_CASE)] && $::env(KEEPOUT_CASE) eq "intruder"} {
  foreach column [keepout_columns $block] {
    lassign $column net llx lly urx ury
    if {[string match {*threshold*1*} [$net getName]]} { break }
  }
  lassign [lindex [keepout_net_boxes $net $m5] 0] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2 + round(0.048 * $dbu)}]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create [odb::dbNet_create $block keep_out_jog]]
  $encoder newPath $m5 ROUTED
  $encoder addPoint $x [expr {$ury - round(0.3 * $dbu)}]
  $encoder addPoint $x [expr {$ury - round(0.2 * $dbu)}]
  $encoder end
}

lassign [keepout_intruders $block] count nets first
puts "intruders: $count shapes of [llength $nets] nets[expr {$count ? ", first $first" : ""}]"
if {$count > 0} {
  lappend failures "$count shapes of other nets over the sensor or its halo"
}

set seals [keepout_seal $block]
set seal_boxes {}
foreach seal $seals {
  set box [$seal getBBox]
  lappend seal_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# distance between two boxes, 0 where they touch or overlap
proc box_distance {a b} {
  lassign $a a0 a1 a2 a3
  lassign $b b0 b1 b2 b3
  set dx [expr {max(0, max($b0 - $a2, $a0 - $b2))}]
  set dy [expr {max(0, max($b1 - $a3, $a1 - $b3))}]
  return [expr {hypot($dx, $dy)}]
}
set pitch [expr {round(0.048 * $dbu)}]
set half [expr {round(0.012 * $dbu)}]
set wire_spacing [expr {round(0.024 * $dbu)}]
set seal_spacing [expr {round(0.072 * $dbu)}]
set plate [expr {round(0.054 * $dbu)}]
set step [expr {max(1, round(0.005 * $dbu))}]
set free 0
set columns 0
foreach column [keepout_columns $block] {
  lassign $column net llx lly urx ury
  set own [keepout_net_boxes $net $m5]
  if {[llength $own] == 0} { continue }
  incr columns
  # every M5 track through the column, a plate at every 5 nm along it
  for {set x [expr {($llx / $pitch) * $pitch}]} {$x <= $urx} {incr x $pitch} {
    for {set y $lly} {$y + $plate <= $ury} {incr y $step} {
      set shape [list [expr {$x - $half}] $y [expr {$x + $half}] [expr {$y + $plate}]]
      set clear 1
      foreach box $own {
        if {[box_distance $shape $box] < $wire_spacing} { set clear 0; break }
      }
      foreach box $seal_boxes {
        if {!$clear} { break }
        if {[box_distance $shape $box] < $seal_spacing} { set clear 0 }
      }
      if {$clear} {
        incr free
        lappend failures [format "a free place on M5 at (%.3f %.3f) um in the column of %s" \
          [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$net getName]]
        break
      }
    }
  }
}
keepout_unseal $seals
puts "seal: $columns columns judged, $free tracks with a free place"
if {[llength $failures] == 0} {
  puts "KEEPOUT-SEAL PASS"
} else {
  foreach failure $failures { puts "  $failure" }
  puts "KEEPOUT-SEAL FAIL"
  exit 1
}
