# The routed ECO's Vt swaps (flow/scripts/routed_eco.tcl) on its routed
# database, which was written ahead of the extraction.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_leaves.odb 5_1_grt.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set channel [open $::env(RESULTS_DIR)/5_2_vt_swaps.txt]
set swapped 0
while {[gets $channel line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 997 "ECO apply: no instance $name or master $master_name"
  }
  $inst swapMaster $master
  incr swapped
}
close $channel
utl::info FLW 998 "ECO apply: $swapped cells swapped"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
