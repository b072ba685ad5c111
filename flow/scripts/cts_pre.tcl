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

# At the top the slices get an own trunk and H-tree after the register tree
# is built, so their clock pins are held back too.
set ::mtt_slice_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mtt_slice"} { continue }
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq "NULL"} { continue }
  lappend ::mtt_slice_clock_pins [$inst getName]
  $pin disconnect
}
if {[llength $::mtt_slice_clock_pins] > 0} {
  utl::info FLW 962 "clock tree: [llength $::mtt_slice_clock_pins] slice clock pins held back"
}

# The tree builder finds no path to the registers behind the sensor's pulse
# clock (CTS-0179) and delays the sensor's clock gate by about 600 ps. That
# gate is held back too and gets a trunk of its own after the tree.
set ::mtt_sensor_gate ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "thermal_sensor"} { continue }
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
      set ::mtt_sensor_gate [list [$gate getName] [[[$gate findITerm CLK] getNet] getName]]
      [$gate findITerm CLK] disconnect
      utl::info FLW 963 "clock tree: sensor clock gate [$gate getName] held back"
    }
  }
}

# Clock gates at their registers (the top)
# The placer puts a clock gate by its enable logic: the fill writer's first
# hold gate stood 38 um west of its 257 registers, and the tree below it
# reached them 140 to 165 ps after the registers' mean (third build, M5
# estimate), whose hold from the fill buffers' read data then failed. Each
# gate is moved to the centre of the registers behind it, so that the tree
# below it is short; the enable's wire gets longer instead, which is data.
if {[info exists ::env(MTT_GATES_TO_REGISTERS)] && $::env(MTT_GATES_TO_REGISTERS)} {
  set moved 0
  set distance 0.0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} { continue }
    set sum_x 0
    set sum_y 0
    set count 0
    set nets [list $gclk]
    set seen {}
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      if {[dict exists $seen $net]} { continue }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set sink [$iterm getInst]
        set master [$sink getMaster]
        if {[$master isBlock]} { continue }
        if {[$master isSequential]} {
          lassign [$iterm getAvgXY] found x y
          incr sum_x $x
          incr sum_y $y
          incr count
        } else {
          foreach output [$sink getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
          }
        }
      }
    }
    if {$count == 0} { continue }
    lassign [$inst getLocation] old_x old_y
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set distance [expr {$distance + (abs($x - $old_x) + abs($y - $old_y)) / double([$block getDbUnitsPerMicron])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  detailed_placement
  utl::info FLW 960 [format "clock tree: %d clock gates moved to their registers, %.0f um in all" $moved $distance]
}

# clock wires on the level's clock layers (MTT_CLOCK_RC_LAYER)
set_wire_rc -clock -layer $::env(MTT_CLOCK_RC_LAYER)

# small leaf clusters
# A gated branch of 15 flops spread over 77 by 47 um had 200 ps of slew at its
# clock pins, against the 60 ps limit. The flow passes these settings to the
# tree builder after this hook, and CTS_ARGS replaces them where it is set.
set ::env(CTS_CLUSTER_SIZE) 10
set ::env(CTS_CLUSTER_DIAMETER) 20
if {[info exists ::env(CTS_ARGS)] && $::env(CTS_ARGS) ne ""} {
  append ::env(CTS_ARGS) " -sink_clustering_size 10 -sink_clustering_max_diameter 20"
}

# the top's own trunk and H-tree to the register taps
if {[llength $::mtt_slice_clock_pins] > 0} {
  source $::env(MTT_TOP_FLOW)/clock_taps.tcl
}
