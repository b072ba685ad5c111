# The tree builder puts SRAMs on a tree of their own, balanced only coarsely
# against the registers. Their clock pins are taken off the clock here and
# get a subtree of their own once the register tree is built.
set block [ord::get_db_block]
set ::mtt_sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} { continue }
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq "NULL"} { continue }
  lappend ::mtt_sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 961 "clock tree: [llength $::mtt_sram_clock_pins] SRAM clock pins held back"

# clock wires on M5 and above
set_wire_rc -clock -layer M5
