# Routed Vt ECO. Cells on the setup paths that miss at the slow corner, on
# sign-off's parasitics of each corner (ECO_SPEF_DIR), are swapped to their
# SLVT twin. The flavours share one footprint and one set of pin shapes, so
# the wires stand as routed. A swap that costs an endpoint its hold margin at
# the fast corner is taken back.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]

foreach {corner file} {slow SS.spef fast FF.spef} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$file
}

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10.0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 6.0}]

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

proc worst {kind corner} {
  set path_ends [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1]
  if {[llength $path_ends] == 0} {
    return 1e9
  }
  return [expr {[[lindex $path_ends 0] slack] * 1e12}]
}

proc hold_misses {margin} {
  set names {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max [expr {$margin * 1e-12}]] {
    lappend names [get_full_name [$path_end pin]]
  }
  return [lsort -unique $names]
}

utl::info FLW 990 [format "Vt ECO: before, setup %.1f ps slow, hold %.1f ps slow, %.1f ps fast" \
  [worst max slow] [worst min slow] [worst min fast]]
report_tns -digits 1
set hold_before [hold_misses $hold_margin]

set swapped 0
set taken_back 0
for {set round 0} {$round < 20} {incr round} {
  set path_ends [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max [expr {$setup_margin * 1e-12}]]
  if {[llength $path_ends] == 0} { break }

  # every cell on each failing path, the launching flop included
  set round_swaps {}
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      set name [pin_instance $pin]
      if {$name eq "" || [dict exists $round_swaps $name]} { continue }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { continue }
      set master [$inst getMaster]
      if {[$master isBlock]} { continue }
      set twin [slvt_twin $master]
      if {$twin eq "NULL"} { continue }
      dict set round_swaps [$inst getName] [$master getName]
      $inst swapMaster $twin
    }
  }
  if {[dict size $round_swaps] == 0} { break }

  # swaps on paths that now miss hold go back
  set new_misses {}
  foreach name [hold_misses $hold_margin] {
    if {[lsearch -exact -sorted $hold_before $name] < 0} { lappend new_misses $name }
  }
  foreach endpoint $new_misses {
    set to [expr {[string first / $endpoint] < 0 ? [get_ports $endpoint] : [get_pins $endpoint]}]
    foreach path_end [find_timing_paths -path_delay min -corner fast -to $to -group_path_count 1] {
      foreach pin [[$path_end path] pins] {
        set name [pin_instance $pin]
        if {[dict exists $round_swaps $name]} {
          [$block findInst $name] swapMaster [$db findMaster [dict get $round_swaps $name]]
          dict unset round_swaps $name
          incr taken_back
        }
      }
    }
  }
  incr swapped [dict size $round_swaps]
  utl::info FLW 991 [format "Vt ECO: round %d, %d cells to SLVT, %d taken back, setup %.1f ps" \
    $round [dict size $round_swaps] $taken_back [worst max slow]]
  if {[dict size $round_swaps] == 0} { break }
}

utl::info FLW 992 [format "Vt ECO: %d cells to SLVT, %d taken back; setup %.1f ps slow, hold %.1f ps slow, %.1f ps fast" \
  $swapped $taken_back [worst max slow] [worst min slow] [worst min fast]]
report_tns -digits 1

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
