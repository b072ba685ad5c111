# die a tenth taller, 1.81:1
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set outline [odb::Rect]
$outline init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + [$die dy] / 10}]
$block setDieArea $outline

source [file join [file dirname [info script]] .. .. scripts check_targets.tcl]
