# Cells that placement and repair add have no supply connection until the
# final report, and the placed database is checked and read by sign-off.
global_connect

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells without taps, fill and macros
set cells 0
set cell_area 0.0
set physical_area 0.0
set macro_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[is_physical_only_master $master]} {
    set physical_area [expr {$physical_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
utl::info FLW 941 [format "placed cells %d, cell area %.1f um2, SLVT %.1f%%" \
  $cells $cell_area [expr {100.0 * $slvt / $cells}]]
utl::info FLW 942 [format "utilization %.1f%% of %.1f um2 (cells, taps and macros)" \
  [expr {100.0 * ($cell_area + $physical_area + $macro_area) / $core_area}] $core_area]

# slack with ideal clocks
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -format end -group_path_count 5
