# Procedures that the routed ECOs share (flow/scripts/routed_eco.tcl,
# flow/scripts/vt_eco.tcl).

# the SLVT cell of the same footprint, or NULL
proc slvt_twin {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_[RL]$} $name {_ASAP7_75t_SL} twin]} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin]
}

proc pin_instance {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  return [expr {$slash < 0 ? "" : [string range $name 0 [expr {$slash - 1}]]}]
}

# worst slack in ps of one kind (max or min) at one corner
proc worst {kind corner} {
  set path_ends [find_timing_paths -path_delay $kind -corner $corner -sort_by_slack -group_path_count 1]
  if {[llength $path_ends] == 0} {
    return 1e9
  }
  return [expr {[[lindex $path_ends 0] slack] * 1e12}]
}

# endpoints under the margin (ps) for hold at the fast corner
proc hold_misses {margin} {
  set names {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max [expr {$margin * 1e-12}]] {
    lappend names [get_full_name [$path_end pin]]
  }
  return [lsort -unique $names]
}

# Swaps to SLVT every cell on the given paths that KEEP accepts (a procedure
# of one master), and returns the swaps as a dict of instance name to its
# master before.
proc swap_paths_to_slvt {path_ends keep} {
  set block [ord::get_db_block]
  set swaps {}
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      set name [pin_instance $pin]
      if {$name eq "" || [dict exists $swaps $name]} { continue }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { continue }
      set master [$inst getMaster]
      if {[$master isBlock] || ![$keep $master]} { continue }
      set twin [slvt_twin $master]
      if {$twin eq "NULL"} { continue }
      dict set swaps $name [$master getName]
      $inst swapMaster $twin
    }
  }
  return $swaps
}

# every cell that is not a hardened block
proc any_cell {master} {
  return 1
}

# Takes back each swap of SWAPS (instance name to master before) on a fast
# hold path to an endpoint that misses under MARGIN ps and was not in BEFORE
# (a sorted list). Returns the swaps left and the count taken back.
proc take_back_hold {swaps margin before} {
  set block [ord::get_db_block]
  set taken 0
  foreach endpoint [hold_misses $margin] {
    if {[lsearch -exact -sorted $before $endpoint] >= 0} { continue }
    set to [expr {[string first / $endpoint] < 0 ? [get_ports $endpoint] : [get_pins $endpoint]}]
    foreach path_end [find_timing_paths -path_delay min -corner fast -to $to -group_path_count 1] {
      foreach pin [[$path_end path] pins] {
        set name [pin_instance $pin]
        if {[dict exists $swaps $name]} {
          [$block findInst $name] swapMaster [[ord::get_db] findMaster [dict get $swaps $name]]
          dict unset swaps $name
          incr taken
        }
      }
    }
  }
  return [list $swaps $taken]
}
