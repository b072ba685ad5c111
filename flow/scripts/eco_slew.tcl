# Repeaters on single-load nets over the slew limit.
# Every load pin that reads over ECO_SLEW_LIMIT ps, less the ECO_SLEW_MARGIN
# share, on sign-off's parasitics before any repair has touched its net, and
# whose net has that one load and no port, gets ECO_CHAIN_CELL repeaters on
# the line from its driver, one every ECO_CHAIN_STEP um and at least one.
# repair_design judges such a net on its own estimate once it has touched it,
# and the estimate reads the routed detours about half as high: the third ECO
# counted 104 nets repaired with 10 buffers and left all 68 pins over the limit.
set chain_cell [expr {[info exists ::env(ECO_CHAIN_CELL)] ? $::env(ECO_CHAIN_CELL) : "BUFx12f_ASAP7_75t_SL"}]
set chain_step [expr {[info exists ::env(ECO_CHAIN_STEP)] ? $::env(ECO_CHAIN_STEP) : 60.0}]
set slew_limit [expr {[info exists ::env(ECO_SLEW_LIMIT)] ? $::env(ECO_SLEW_LIMIT) : 320.0}]
# ECO_SLEW_STEP_MARGIN (percent, default ECO_SLEW_MARGIN): these pins are read
# on sign-off's parasitics, so their margin needs to cover only the change
# that routing the ECO brings, where repair_design's must also cover its
# estimates (the sixth build's ECO took 1,092 nets at a 30% share, most of
# them under the limit).
set slew_share [expr {[info exists ::env(ECO_SLEW_STEP_MARGIN)] ? $::env(ECO_SLEW_STEP_MARGIN) : \
  ([info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10)}]
set slew_over [expr {$slew_limit * (1.0 - $slew_share / 100.0)}]

source [file join $eco_script_dir eco_lines.tcl]

# the pins first, then the edits, so that every reading is sign-off's
# (the pin property reads in ps)
set slew_loads {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} { continue }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_over} { continue }
  set load [sta::sta_to_db_pin $pin]
  if {$load eq "" || $load eq "NULL" || [[[$load getInst] getMaster] isBlock]} { continue }
  if {[[$load getMTerm] getSigType] eq "CLOCK" || [[$load getMTerm] getName] eq "CLK"} { continue }
  set net [$load getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2} { continue }
  lappend slew_loads [list [get_full_name $pin] $load $slew]
}

set slew_index 0
foreach entry $slew_loads {
  lassign $entry load_name load slew
  set driver [other_iterm [$load getNet] $load]
  if {$driver eq "NULL" || ![$driver isOutputSignal]} { continue }
  lappend moved_net_names [[$load getNet] getName]
  lassign [repeat_line $block $driver $load $load_name $chain_cell $chain_step eco_slew_$slew_index] count length bend_x bend_y
  utl::info FLW 967 [format "routed ECO: %s at %.0f ps of slew, %d x %s over %.1f um from %s" \
    $load_name $slew $count $chain_cell $length [[$driver getInst] getName]]
  incr slew_index
}
utl::info FLW 966 "routed ECO: repeaters on $slew_index single-load nets over the slew limit"
