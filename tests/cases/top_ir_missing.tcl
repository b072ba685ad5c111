# a results folder without voltage files
read_db $::env(CHECK_DB)
set ::env(CHECK_IR_DIR) [file dirname [info script]]

source [file join [file dirname [info script]] .. .. scripts check_targets.tcl]
