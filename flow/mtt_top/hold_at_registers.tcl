# Hold repair puts its delay cells at the driver of each input port's net,
# so the weak delay cells drive the whole wire to the capturing registers and
# the port's setup margin goes with it (an HB4xp67 driving 13.7 fF took
# 255 ps on req_data[10]). Each chain of hold cells behind a port buffer is
# moved to its loads, where the port buffer drives the wire and the delay
# cells drive one short net.

proc hold_chain_loads {net} {
  set chain {}
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[string match hold* [$inst getName]]} {
        lappend chain $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $chain $loads]
}

set block [ord::get_db_block]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} { continue }
  foreach port_load [[$bterm getNet] getITerms] {
    set port_buffer [$port_load getInst]
    if {![string match input* [$port_buffer getName]]} { continue }
    set buffered [[$port_buffer findITerm Y] getNet]
    foreach iterm [$buffered getITerms] {
      if {![$iterm isInputSignal] || ![string match hold* [[$iterm getInst] getName]]} { continue }
      lassign [hold_chain_loads [[[$iterm getInst] findITerm Y] getNet]] chain loads
      if {[llength $loads] == 0} { continue }
      set sum_x 0
      set sum_y 0
      foreach load $loads {
        lassign [$load getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $loads]}]
      set y [expr {$sum_y / [llength $loads]}]
      foreach inst [concat [list [$iterm getInst]] $chain] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
      }
    }
  }
}
utl::info FLW 977 "hold cells: $moved cells behind input port buffers moved to their loads"
