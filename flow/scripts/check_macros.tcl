read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set failures 0

proc fail {message} {
  global failures
  utl::warn FLW 961 $message
  incr failures
}

proc box_text {box} {
  global dbu
  return [format "(%.3f %.3f) (%.3f %.3f)" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# macro placement
# Macros stand on the site grid, so that the rows beside them stay whole. A
# macro keeps its pins on their layer's direction, so only the four
# orientations without a quarter turn are legal, and of those only what the
# LEF's SYMMETRY allows.
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_x [lindex [$first_row getOrigin] 0]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {![$inst isPlaced] || ![$inst isFixed]} {
    fail "$name is [$inst getPlacementStatus], not fixed by the floorplan"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name at [box_text $box] lies outside the core [box_text $core]"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "$name origin ([expr {$x / double($dbu)}] [expr {$y / double($dbu)}]) is off the manufacturing grid"
  }
  if {([$box xMin] - $row_x) % $site_width != 0} {
    fail "$name west edge at [expr {[$box xMin] / double($dbu)}] is off the site grid of the rows"
  }
  set orient [$inst getOrient]
  set legal [list R0]
  if {[$master getSymmetryX]} { lappend legal MX }
  if {[$master getSymmetryY]} { lappend legal MY }
  if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend legal R180 }
  if {$orient ni $legal} {
    fail "$name is placed $orient, and [$master getName] allows only $legal"
  }
}

foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}

# supply pins
# Every supply pin must be on a net of its own kind, and the grid must reach
# every macro. Standard cells are not legalized onto their rails until
# detailed placement, so the grid check leaves them out (-floorplanning).
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {$unconnected < 20} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
      incr unconnected
    }
  }
}
if {$unconnected >= 20} {
  fail "$unconnected supply pins in all are not on a net of their kind"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    fail "[$net getName] grid: $message"
  }
}

if {$failures > 0} {
  utl::error FLW 960 "macros and supplies: $failures failures"
}
utl::info FLW 962 "macros and supplies: [llength $macros] macros legal, every supply pin connected"
