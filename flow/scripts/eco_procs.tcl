# Procedures that the routed ECOs share (flow/scripts/routed_eco.tcl,
# flow/scripts/vt_eco.tcl, flow/scripts/close_eco.tcl).

# the SLVT cell of the same footprint, or NULL
proc slvt_twin {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_[RL]$} $name {_ASAP7_75t_SL} twin]} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin]
}

# the RVT cell of the same footprint, or NULL
proc rvt_twin {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_(L|SL)$} $name {_ASAP7_75t_R} twin]} {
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

# endpoints under the margin (ps) of one kind (max or min) at one corner
proc misses {kind corner margin} {
  set names {}
  foreach path_end [find_timing_paths -path_delay $kind -corner $corner -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max [expr {$margin * 1e-12}]] {
    lappend names [get_full_name [$path_end pin]]
  }
  return [lsort -unique $names]
}

# endpoints under the margin (ps) for hold at the fast corner
proc hold_misses {margin} {
  return [misses min fast $margin]
}

# endpoints under the margin (ps) for setup at the slow corner
proc setup_misses {margin} {
  return [misses max slow $margin]
}

# Swaps every cell on the given paths that KEEP accepts (a procedure of one
# master) to the master that TWIN (a procedure of one master) gives, and
# returns the swaps as a dict of instance name to its master before. With
# DATA_ONLY, cells that drive a clock net are left as they are.
proc swap_paths {path_ends keep {twin slvt_twin} {data_only 0}} {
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
      if {$data_only && [drives_clock $inst]} { continue }
      set other [$twin $master]
      if {$other eq "NULL"} { continue }
      dict set swaps $name [$master getName]
      $inst swapMaster $other
    }
  }
  return $swaps
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc swap_paths_to_slvt {path_ends keep} {
  return [swap_paths $path_ends $keep slvt_twin]
}

# every cell that is not a hardened block
proc any_cell {master} {
  return 1
}

# Takes back each swap of SWAPS (instance name to master before) on the
# worst path of one kind (max or min) at one corner to each of ENDPOINTS.
# Returns the swaps left and the count taken back.
proc take_back_on {swaps endpoints kind corner} {
  set block [ord::get_db_block]
  set taken 0
  foreach endpoint $endpoints {
    set to [expr {[string first / $endpoint] < 0 ? [get_ports $endpoint] : [get_pins $endpoint]}]
    foreach path_end [find_timing_paths -path_delay $kind -corner $corner -to $to -group_path_count 1] {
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

# Takes back each swap of SWAPS on a fast hold path to an endpoint that misses
# under MARGIN ps and was not in BEFORE (a sorted list).
proc take_back_hold {swaps margin before} {
  set endpoints {}
  foreach endpoint [hold_misses $margin] {
    if {[lsearch -exact -sorted $before $endpoint] < 0} { lappend endpoints $endpoint }
  }
  return [take_back_on $swaps $endpoints min fast]
}

# Takes back each swap of SWAPS on a slow setup path to an endpoint under
# MARGIN ps.
proc take_back_setup {swaps margin} {
  return [take_back_on $swaps [setup_misses $margin] max slow]
}

# sign-off's parasitics on each net whose connections the database still
# has, placement estimates on every other net: one file a corner, written by
# flow/scripts/spef_merge.py from the extraction and a placement estimate of
# the database as it stands. Returns the files by corner.
proc merged_parasitics {spef_files} {
  estimate_parasitics -placement -spef_file $::env(RESULTS_DIR)/5_2_eco_estimate.spef
  set pins_file $::env(RESULTS_DIR)/5_2_eco_net_pins.txt
  set channel [open $pins_file w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]:[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    # a net in ::eco_estimate_nets (a moved cell's) takes its estimate: a
    # connection that no extraction lists keeps it from matching
    if {[info exists ::eco_estimate_nets] && [dict exists $::eco_estimate_nets [$net getName]]} { lappend pins moved:cell }
    puts $channel "[$net getName] [join $pins { }]"
  }
  close $channel
  set merged_files {}
  dict for {corner file} $spef_files {
    set estimate $::env(RESULTS_DIR)/5_2_eco_estimate_$corner.spef
    if {![file exists $estimate]} { utl::error FLW 958 "routed ECO: no estimate $estimate" }
    set merged $::env(RESULTS_DIR)/5_2_eco_merged_$corner.spef
    utl::info FLW 960 [exec python3 [file join $::eco_script_dir spef_merge.py] $file $estimate $pins_file $merged]
    dict set merged_files $corner $merged
  }
  return $merged_files
}

# Legalizes the placed cells named in KEEP (a dict by instance name) alone:
# every other placed cell is held LOCKED around detailed_placement.
proc legalize_only {block keep} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $keep [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# registers on port paths, by instance name
proc port_registers {} {
  set registers {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {[string first / [get_full_name $pin]] > 0} { dict set registers [get_full_name [get_cells -of_objects $pin]] 1 }
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path_end startpoint]
    if {[string first / [get_full_name $pin]] > 0} { dict set registers [get_full_name [get_cells -of_objects $pin]] 1 }
  }
  return $registers
}
