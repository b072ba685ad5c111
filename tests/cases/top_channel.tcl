# north-east slice moved 5 um east, which widens the north channel by as much
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set slice [$block findInst u_slice1]
set box [$slice getBBox]
$slice setPlacementStatus PLACED
$slice setLocation [expr {[$box xMin] + 5 * [$block getDbUnitsPerMicron]}] [$box yMin]

source [file join [file dirname [info script]] .. .. scripts check_targets.tcl]
