# usage: sta -exit scripts/boundary_slack.tcl, with the environment of
# scripts/flat_timing.tcl (SLICE_OUT, TOP_OUT, CORNER, MODE)
set project [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set mode $::env(MODE)
set slice_out $::env(SLICE_OUT)
set top_out $::env(TOP_OUT)

set corner_code [dict get {slow SS fast FF} $corner]
set sensor_view [dict get {slow slow fast fast} $corner]

foreach path [list $slice_out/layout/final.v $top_out/layout/final.v \
  $slice_out/parasitics/$corner_code.spef $top_out/parasitics/$corner_code.spef] {
  if {![file exists $path]} {
    puts "BOUNDARY-SLACK FAIL: no $path"
    exit 1
  }
}

# the flat design as flat_timing.tcl reads it
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_${corner_code}_nldm_*.lib*] {
  if {[string match *FAKE* $library]} { continue }
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $project/views/thermal_sensor/thermal_sensor_$sensor_view.lib

read_verilog $slice_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design mtt_top
read_spef $top_out/parasitics/$corner_code.spef
set copies {u_slice0 R0 u_slice1 MY u_slice2 MX u_slice3 R180}
foreach copy [dict keys $copies] {
  read_spef -path $copy $slice_out/parasitics/$corner_code.spef
}

set ::clock_tree_built 1
read_sdc $project/constraints/mtt_top_$mode.sdc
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
