set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# channels
# Both SRAMs have every pin on the west edge on M4, with the address and
# control pins at the north end. The banks stand in facing pairs (MY, R0)
# around a pin channel, and each fence has a routing gap on its pin side. The
# channels keep their rows under a soft blockage, so that global placement
# leaves them to routing while the drivers of the address and control pins
# can still be legalized beside those pins.
set bank_channel 14.0
set fence_gap 24.0
set pin_keepout 6.0

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}

# Positions snap to the site in x and to the M4 pitch in y, which puts the
# SRAM pins on M4 tracks.
proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc soft_blockage {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

# fences
# The root fence stands in the north-east corner and the group fence west of
# it, both over the pin group, with their pins facing west.
set fences [macros_of fakeram7_64x256]
if {[llength $fences] != 2} {
  utl::error FLW 912 "expected 2 fakeram7_64x256 fences, found [llength $fences]"
}
set root [lsearch -inline -glob $fences *root*]
set group [lsearch -inline -glob $fences *group*]
if {$root eq "" || $group eq ""} {
  utl::error FLW 913 "cannot tell the root fence from the group fence among $fences"
}
set fence_master [[$block findInst $root] getMaster]
set fence_width [expr {[$fence_master getWidth] / double($dbu)}]
set fence_height [expr {[$fence_master getHeight] / double($dbu)}]
set fence_y [snap_down [expr {$core_y1 - $fence_height}] 0.048]
set root_x [snap_down [expr {$core_x1 - $fence_width}] 0.054]
set group_x [snap_down [expr {$root_x - $fence_gap - $fence_width}] 0.054]
place_macro -macro_name $root -location [list $root_x $fence_y] -orientation R0 -exact
place_macro -macro_name $group -location [list $group_x $fence_y] -orientation R0 -exact
foreach fence_x [list $root_x $group_x] {
  soft_blockage [expr {$fence_x - $pin_keepout}] $fence_y $fence_x [expr {$fence_y + $fence_height}]
}

# extent banks
# The eight banks stand in a row along the north edge and end at the group
# fence's pin gap, which brings the west banks as near the logic as they can
# be. Each pair shares one channel, and the pairs stand back to back.
set banks [macros_of fakeram_256x128]
if {[llength $banks] != 8} {
  utl::error FLW 911 "expected 8 fakeram_256x128 banks, found [llength $banks]"
}
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set bank_y [snap_down [expr {$core_y1 - $bank_height}] 0.048]
set pair_width [expr {2 * $bank_width + $bank_channel + 0.108}]
set x [snap_down [expr {$group_x - $fence_gap - 4 * $pair_width}] 0.054]
if {$x < $core_x0} {
  utl::error FLW 914 "the banks' row does not fit west of the fences"
}
foreach {west east} $banks {
  set x [snap_up $x 0.054]
  set east_x [snap_up [expr {$x + $bank_width + $bank_channel}] 0.054]
  place_macro -macro_name $west -location [list $x $bank_y] -orientation MY -exact
  place_macro -macro_name $east -location [list $east_x $bank_y] -orientation R0 -exact
  soft_blockage [expr {$x + $bank_width}] $bank_y $east_x [expr {$bank_y + $bank_height}]
  set x [expr {$east_x + $bank_width}]
}

foreach name [concat $banks $fences] {
  [$block findInst $name] setPlacementStatus FIRM
}
