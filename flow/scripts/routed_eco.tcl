# Routed ECO on the routed slice. Clock leaf buffers whose pins' slew, on
# placement estimates, is over ECO_CLOCK_SLEW at the slow corner are moved to
# their sinks, and only their nets are routed again. The wires are then
# extracted with the kit's rules, and cells on the setup paths that
# miss at the slow corner are then swapped to their SLVT twin. The flavours
# share one footprint and one set of pin shapes, so their wires stand as
# routed. A swap that costs an endpoint its hold margin at the fast corner is
# taken back. flow/scripts/eco_apply.tcl then puts the swaps on the routed
# database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

# Extraction comes after the detailed route: run before it, it left the
# router with broken connectivity on 2,858 nets.
set_wire_rc -clock -layer $::env(MTT_CLOCK_RC_LAYER)
estimate_parasitics -placement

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

# clock leaves
# The legalizer left some leaf buffers up to 50 um from their sinks (81 ps of
# slew at the typical corner, against 60, on sign-off's parasitics). Each leaf whose pins read over
# ECO_CLOCK_SLEW ps at the slow corner has its buffer moved to the sinks'
# centre, and the buffer's two nets lose their wires.
set clock_slew [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 50.0}]
set leaves {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] <= $clock_slew} { continue }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} { continue }
  set net [$iterm getNet]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      dict set leaves [[$driver getInst] getName] [$net getName]
    }
  }
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental
set moved_nets {}
dict for {name net_name} $leaves {
  set buffer [$block findInst $name]
  set net [$block findNet $net_name]
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  set master [$buffer getMaster]
  set x [expr {$sum_x / $sinks - [$master getWidth] / 2}]
  set y [expr {$sum_y / $sinks - [$master getHeight] / 2}]
  utl::info FLW 993 [format "routed ECO: leaf %s with %d sinks moved from (%.2f %.2f) to (%.2f %.2f) um" $name $sinks \
    [expr {[lindex [$buffer getLocation] 0] / 1000.0}] [expr {[lindex [$buffer getLocation] 1] / 1000.0}] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend moved_nets $net [[$buffer findITerm A] getNet]
}

if {[llength $moved_nets] > 0} {
  # only the moved buffers are legalized
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $leaves [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
  foreach net [lsort -unique $moved_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
if {[llength $moved_nets] > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# The extraction leaves the wires in a state that the database can't keep
# (a database written after it had 1,548 open nets), so the routed database
# is written first, and the swaps are written out for flow/scripts/eco_apply.tcl.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_leaves.odb
extract 5_2_eco
utl::info FLW 994 "routed ECO: [dict size $leaves] clock leaves moved, [llength [lsort -unique $moved_nets]] nets routed again"


set original_masters {}
foreach inst [$block getInsts] {
  dict set original_masters [$inst getName] [[$inst getMaster] getName]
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

set channel [open $::env(RESULTS_DIR)/5_2_vt_swaps.txt w]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_SL $name] && [dict exists $original_masters [$inst getName]] \
    && [dict get $original_masters [$inst getName]] ne $name} {
    puts $channel "[$inst getName] $name"
  }
}
close $channel
