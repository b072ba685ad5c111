# a ninth extent bank, about four points of utilization
read_db $::env(CHECK_DB)
set master [[ord::get_db] findMaster fakeram_256x128]
odb::dbInst_create [ord::get_db_block] $master extra_bank

source [file join [file dirname [info script]] .. .. scripts check_targets.tcl]
