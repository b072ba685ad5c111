source $::env(MTT_TOP_FLOW)/sizes.tcl

# sensor keep-out
# The rows are cut at the keep-out before the taps go in, because tapcell
# cuts them only by the common macro halo and puts its end caps inside.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($sensor_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "thermal_sensor"} {
    continue
  }
  set box [$inst getBBox]
  set keep_llx [expr {[$box xMin] - $halo}]
  set keep_lly [expr {[$box yMin] - $halo}]
  set keep_urx [expr {[$box xMax] + $halo}]
  set keep_ury [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= $keep_llx || [$row_box xMin] >= $keep_urx ||
        [$row_box yMax] <= $keep_lly || [$row_box yMin] >= $keep_ury} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set step [$row getSpacing]
    lassign [$row getOrigin] row_x row_y
    set row_urx [$row_box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($keep_llx - $row_x) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $step
    }
    set east_x [expr {$row_x + (($keep_urx - $row_x + $step - 1) / $step) * $step}]
    set east_sites [expr {($row_urx - $east_x) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $step
    }
  }
}

source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl
