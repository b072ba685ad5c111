# Vt ECO of the top's routed database on sign-off's own parasitics
# (VT_ECO_SPEF_DIR/SS.spef and FF.spef): the logic cells on each func setup
# path under VT_ECO_SETUP_MARGIN ps at the slow corner go to their SLVT twins,
# which have the same footprint and pins, so no wire changes. Flops and clock
# cells keep their masters, so the scan paths do not change. A swap on a path
# that then misses hold at the fast corner (VT_ECO_HOLD_MARGIN ps, judged with
# scan_en free, as the flow's constraints leave it) goes back. Setup is judged
# with the ports of VT_ECO_CASE (port and value pairs) held, as sign-off's func
# mode holds them. With VT_ECO_HOLD_TARGET, the hold paths under it then get
# RVT cells (below). Reads VT_ECO_SOURCE and writes VT_ECO_TARGET in the
# results, with the swaps listed in 5_2_vt_swaps.txt.
set eco_script_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VT_ECO_SOURCE) 5_1_grt.sdc
source $eco_script_dir/eco_procs.tcl
set_propagated_clock [all_clocks]
foreach {corner code} {slow SS fast FF} {
  read_spef -corner $corner $::env(VT_ECO_SPEF_DIR)/$code.spef
}
set db [ord::get_db]
set block [ord::get_db_block]
set setup_margin $::env(VT_ECO_SETUP_MARGIN)
set hold_margin $::env(VT_ECO_HOLD_MARGIN)

proc hold_case {on} {
  foreach {port value} $::env(VT_ECO_CASE) {
    if {$on} { set_case_analysis $value [get_ports $port] } else { unset_case_analysis [get_ports $port] }
  }
}

# logic cells only: flops, latches, clock gates and clock buffers keep their masters
proc swappable {master} {
  return [expr {![regexp {^(SDF|DFF|DLL|DHL|ICG|BUFx12|ASYNC)} [$master getName]]}]
}

set hold_before [hold_misses $hold_margin]
hold_case 1
utl::info FLW 992 [format "Vt ECO: before, setup %.1f ps slow; hold %.1f ps fast, %d endpoints under %s ps" \
  [worst max slow] [worst min fast] [llength $hold_before] $hold_margin]
set original {}
set taken_back 0
for {set round 0} {$round < 20} {incr round} {
  set path_ends [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max [expr {$setup_margin * 1e-12}]]
  if {[llength $path_ends] == 0} { break }
  set round_swaps [swap_paths_to_slvt $path_ends swappable]
  if {[dict size $round_swaps] == 0} { break }
  hold_case 0
  lassign [take_back_hold $round_swaps $hold_margin $hold_before] round_swaps taken
  incr taken_back $taken
  hold_case 1
  dict for {name master} $round_swaps {
    if {![dict exists $original $name]} { dict set original $name $master }
  }
  utl::info FLW 993 [format "Vt ECO: round %d, %d cells to SLVT, %d taken back so far, setup %.1f ps" \
    $round [dict size $round_swaps] $taken_back [worst max slow]]
  if {[dict size $round_swaps] == 0} { break }
}
set setup_after [worst max slow]
hold_case 0
utl::info FLW 994 [format "Vt ECO: %d cells to SLVT, %d taken back; setup %.1f ps slow (func), hold %.1f ps fast" \
  [dict size $original] $taken_back $setup_after [worst min fast]]

# hold
# With VT_ECO_HOLD_TARGET (ps), the logic cells on each fast-corner hold path
# under it (scan_en free, so that shift paths count too), other than those
# that drive a clock net, go to their RVT twins, the slowest flavour, again
# with no wire change. A swap on a slow-corner setup path under
# VT_ECO_SETUP_MARGIN ps (scan_en held as above) goes back. A cell that the
# setup rounds swapped keeps its first master in the list.
set hold_swaps {}
if {[info exists ::env(VT_ECO_HOLD_TARGET)]} {
  set hold_target $::env(VT_ECO_HOLD_TARGET)
  set refused {}
  for {set round 0} {$round < 10} {incr round} {
    set path_ends [find_timing_paths -path_delay min -corner fast -group_path_count 5000 \
      -endpoint_path_count 1 -slack_max [expr {$hold_target * 1e-12}]]
    if {[llength $path_ends] == 0} { break }
    set round_swaps [swap_paths $path_ends swappable rvt_twin 1]
    # a cell taken back once stays as it is
    dict for {name master} $round_swaps {
      if {[dict exists $refused $name]} {
        [$block findInst $name] swapMaster [$db findMaster $master]
        dict unset round_swaps $name
      }
    }
    if {[dict size $round_swaps] == 0} { break }
    hold_case 1
    set tried $round_swaps
    lassign [take_back_setup $round_swaps $setup_margin] round_swaps taken
    hold_case 0
    dict for {name master} $tried {
      if {![dict exists $round_swaps $name]} { dict set refused $name 1 }
    }
    dict for {name master} $round_swaps {
      if {![dict exists $hold_swaps $name]} { dict set hold_swaps $name $master }
    }
    utl::info FLW 995 [format "Vt ECO: hold round %d, %d cells to RVT, %d taken back, hold %.1f ps fast" \
      $round [dict size $round_swaps] $taken [worst min fast]]
    if {[dict size $round_swaps] == 0} { break }
  }
  dict for {name master} $hold_swaps {
    if {[dict exists $original $name]} {
      dict set hold_swaps $name [dict get $original $name]
      dict unset original $name
    }
  }
  hold_case 1
  set setup_after [worst max slow]
  hold_case 0
  utl::info FLW 996 [format "Vt ECO: %d cells to RVT for hold; setup %.1f ps slow (func), hold %.1f ps fast" \
    [dict size $hold_swaps] $setup_after [worst min fast]]
}

# launching clock buffers
# With VT_ECO_LAUNCH_CLOCK, each fast-corner hold endpoint still under 0 ps
# has the buffer that clocks its launching register go to its RVT twin, if
# that buffer drives only registers: the register then launches later, with
# no wire change. The twelfth pass's closing ECO left two such endpoints with
# no logic cell to slow, command_addr[7] into scan_lockup_8_1/D and
# command_addr[9] into command_addr[8]/SI, both launched by registers on the
# clock buffer that it had moved. The swap goes back if a hold path into that
# buffer's registers then reads under 0 ps, or a setup path from them under
# VT_ECO_SETUP_MARGIN ps (the pins' worst slack over the corners, in ps, with
# scan_en held as for setup).
set clock_swaps {}
if {[info exists ::env(VT_ECO_LAUNCH_CLOCK)] && $::env(VT_ECO_LAUNCH_CLOCK)} {
  proc register_slacks {net property direction} {
    set worst 1e9
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} { continue }
      foreach iterm [[$load getInst] getITerms] {
        if {$iterm eq $load || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} { continue }
        if {($direction eq "input") != [$iterm isInputSignal]} { continue }
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} { continue }
        set slack [get_property $pin $property]
        if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
      }
    }
    return $worst
  }
  # The misses are read from sign-off's own hold report of the fast corner
  # in func (VT_ECO_HOLD_REPORT): this session keeps the flow's constraints
  # of the tree step, whose port budgets and scan_en differ from sign-off's.
  set starts {}
  set channel [open $::env(VT_ECO_HOLD_REPORT)]
  set start ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^Startpoint: (\S+)} $line -> name]} { set start $name }
    if {[regexp {^\s*(-[0-9.]+)\s+slack \(VIOLATED\)} $line] && $start ne ""} { dict set starts $start 1 }
  }
  close $channel
  utl::info FLW 935 "Vt ECO: [dict size $starts] launching registers of hold misses in [file tail $::env(VT_ECO_HOLD_REPORT)]"
  foreach start_name [dict keys $starts] {
    set start [get_pins -quiet $start_name/CLK]
    if {$start eq ""} { continue }
    set iterm [sta::sta_to_db_pin $start]
    if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    set net [$iterm getNet]
    set driver ""
    set only_registers 1
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst]; continue }
      set master [[$other getInst] getMaster]
      if {![$master isSequential] || [string match ICG* [$master getName]]} { set only_registers 0 }
    }
    if {$driver eq "" || !$only_registers || ![string match BUF* [[$driver getMaster] getName]]} { continue }
    if {[dict exists $clock_swaps [$driver getName]]} { continue }
    set twin [rvt_twin [$driver getMaster]]
    if {$twin eq "NULL"} { continue }
    set was [[$driver getMaster] getName]
    $driver swapMaster $twin
    hold_case 1
    set captured [register_slacks $net slack_min input]
    set launched [register_slacks $net slack_max output]
    hold_case 0
    if {$captured < 0 || $launched < $setup_margin} {
      $driver swapMaster [$db findMaster $was]
      utl::info FLW 930 [format "Vt ECO: clock buffer %s kept as %s (hold into its registers %.1f ps, setup from them %.1f ps with the RVT twin)" \
        [$driver getName] $was $captured $launched]
      continue
    }
    dict set clock_swaps [$driver getName] $was
    utl::info FLW 933 [format "Vt ECO: clock buffer %s of %s to %s; hold into its registers %.1f ps, setup from them %.1f ps" \
      [$driver getName] $start_name [$twin getName] $captured $launched]
  }
  utl::info FLW 934 [format "Vt ECO: %d clock buffers to RVT for hold; hold %.1f ps fast" [dict size $clock_swaps] [worst min fast]]
}

set channel [open $::env(RESULTS_DIR)/5_2_vt_swaps.txt w]
dict for {name master} [dict merge $original $hold_swaps $clock_swaps] {
  puts $channel "$name $master [[[$block findInst $name] getMaster] getName]"
}
close $channel
orfs_write_db $::env(RESULTS_DIR)/$::env(VT_ECO_TARGET)
