# every regular and low-threshold cell swapped to its SLVT twin
read_db $::env(CHECK_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[regsub {_(R|L)$} [[$inst getMaster] getName] _SL name]} {
    set master [[ord::get_db] findMaster $name]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}

source [file join [file dirname [info script]] .. .. scripts check_targets.tcl]
