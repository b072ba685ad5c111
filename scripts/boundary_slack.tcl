# usage: sta -exit scripts/boundary_slack.tcl, with the environment of
# scripts/flat_timing.tcl (SLICE_OUT, TOP_OUT, CORNER, MODE)
set check BOUNDARY-SLACK
source [file join [file dirname [info script]] flat_load.tcl]
set copies {u_slice0 R0 u_slice1 MY u_slice2 MX u_slice3 R180}
set_propagated_clock [all_clocks]

# slice port groups, as the slice's pin script orders them
set port_groups {
  test {rst_n scan_en test_mode scan_in* scan_out*}
  segment {seg_valid seg_ready seg_data*}
  dispatch {disp_valid disp_ready disp_data*}
  fill {fill_valid fill_ready fill_kind* fill_index* fill_last fill_data* fill_done}
}

# worst path through any of the pins, as {slack startpoint endpoint}
proc worst_through {pins delay} {
  set worst {}
  foreach path_end [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$slack eq "" || [string is alpha $slack]} { continue }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $worst
}

set unmatched 0
dict for {copy orientation} $copies {
  dict for {group patterns} $port_groups {
    set pins {}
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $copy/$pattern]
    }
    if {[llength $pins] == 0} {
      puts "BOUNDARY-SLACK FAIL: no pin of $copy matches the $group group"
      incr unmatched
      continue
    }
    foreach {check delay} {setup max hold min} {
      set worst [worst_through $pins $delay]
      if {$worst eq ""} {
        puts [format "BOUNDARY-SLACK %s %s %s %-4s %-8s %-5s no timed path through %d pins" \
          $mode $corner $copy $orientation $group $check [llength $pins]]
        continue
      }
      lassign $worst slack from to
      puts [format "BOUNDARY-SLACK %s %s %s %-4s %-8s %-5s %8.1f ps, %s to %s" \
        $mode $corner $copy $orientation $group $check $slack $from $to]
    }
  }
}
if {$unmatched > 0} {
  exit 1
}
