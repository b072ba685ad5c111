# voltages at the sensor 9 mV below a 0.70 V supply, 1.3%
read_db $::env(CHECK_DB)
set ::env(CHECK_IR_DIR) [file join [file dirname [info script]] ir_drop]

source [file join [file dirname [info script]] .. .. scripts check_targets.tcl]
