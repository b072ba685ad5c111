# A buffer beside each input port that drives its loads unbuffered.
# The flow's buffer_ports skips inputs held by case analysis in the flow's
# constraints, so test_mode drove the test clock muxes and the four slices
# over 394 um straight from the port (0.848 ns of slew at the slow corner on
# sign-off's parasitics, sixth build). Each such port gets an ECO_CHAIN_CELL
# beside its pin, and each load farther than ECO_CHAIN_STEP um from it a line
# of repeaters of its own (flow/scripts/eco_lines.tcl), since repair_design
# leaves nets alone that its timer holds constant.
set chain_cell [expr {[info exists ::env(ECO_CHAIN_CELL)] ? $::env(ECO_CHAIN_CELL) : "BUFx12f_ASAP7_75t_SL"}]
set chain_step [expr {[info exists ::env(ECO_CHAIN_STEP)] ? $::env(ECO_CHAIN_STEP) : 60.0}]

source [file join $eco_script_dir eco_lines.tcl]

proc iterm_sta_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

set port_index 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} { continue }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
  set loads [$net getITerms]
  if {[llength $loads] == 0} { continue }
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} { continue }
  lassign [$bterm getFirstPinLocation] found px py
  set load_names [lmap load $loads {iterm_sta_name $load}]
  set buffer [insert_buffer -buffer_cell $chain_cell -load_pins $load_names \
    -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] \
    -buffer_name eco_port_$port_index -net_name eco_port_net_$port_index]
  set output [[$block findInst [get_full_name $buffer]] findITerm Y]
  lappend moved_net_names [$net getName]
  set lines 0
  foreach load $loads load_name $load_names {
    lassign [$load getAvgXY] found lx ly
    if {(abs($lx - $px) + abs($ly - $py)) / double($dbu) <= $chain_step} { continue }
    lassign [repeat_line $block $output $load $load_name $chain_cell $chain_step eco_port_${port_index}_$lines] count length
    incr lines
  }
  utl::info FLW 964 [format "routed ECO: port %s buffered by %s, %d of its %d loads given repeater lines" \
    [$bterm getName] [get_full_name $buffer] $lines [llength $loads]]
  incr port_index
}
utl::info FLW 963 "routed ECO: $port_index input ports buffered"
