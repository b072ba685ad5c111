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
