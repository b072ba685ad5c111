# Wires of the cells beside an ECO's new and moved cells.
#
# The detailed router chooses a pin's access point for a row of abutting
# cells together. A cell that the ECO adds or moves changes that choice for
# its neighbours, and the router then stops (DRT-1231, a pin without access
# point) when it rips up a neighbour's net that the ECO did not touch: the
# top's first routed ECO stopped so 40 minutes into its detailed route, on
# u_lookup.fault_tag[2]$_DFF_P_/SI. The nets of every cell in the same row
# within the reach of such a cell are therefore routed again too.

# Signal nets of the cells in the same row as inst, within reach (um) of it.
proc eco_row_neighbour_nets {block rows inst reach_dbu} {
  set box [$inst getBBox]
  set y [$box yMin]
  set names {}
  if {![dict exists $rows $y]} {
    return $names
  }
  set x0 [expr {[$box xMin] - $reach_dbu}]
  set x1 [expr {[$box xMax] + $reach_dbu}]
  foreach other [dict get $rows $y] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend names [$net getName]
      }
    }
  }
  return $names
}

# Standard cells by the lower edge of their row.
proc eco_rows {block} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" && ![string match CORE_* [[$inst getMaster] getType]]} {
      continue
    }
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  return $rows
}

# Destroys the wires of the named nets; returns how many had wires.
proc eco_destroy_wires {block names} {
  set count 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
