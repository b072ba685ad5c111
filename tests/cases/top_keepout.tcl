# an M2 wire of a new net straight across the sensor
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set sensor [$block findInst u_sensor]
if {$sensor eq "NULL"} {
  utl::error FLW 991 "no instance u_sensor"
}
set box [$sensor getBBox]
set margin [expr {6 * [$block getDbUnitsPerMicron]}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create [odb::dbNet_create $block keep_out_intruder]]
$encoder newPath [[ord::get_db_tech] findLayer M2] ROUTED
$encoder addPoint [expr {[$box xMin] - $margin}] $y
$encoder addPoint [expr {[$box xMax] + $margin}] $y
$encoder end

source [file join [file dirname [info script]] .. .. scripts check_targets.tcl]
