# Sensor keep-out after the top's first detailed route (KEEPOUT_SOURCE, the
# first route's 5_2_route.odb as flow/Makefile keeps it): the
# route takes the columns over the sensor's pins (flow/mtt_top/floorplan.tcl)
# together with every other net, so a net that is not the sensor's can end
# up in one. Each such net has its wires taken up and is routed again with
# the columns sealed around the sensor's own nets
# (flow/scripts/keepout_seal.tcl); 5_2_route.odb is then written again and
# 5_2_keepout_rerouted marks it for fill and finish. With no such net,
# nothing is written.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] keepout_seal.tcl]
load_design $::env(KEEPOUT_SOURCE) 5_1_grt.sdc
set block [ord::get_db_block]
set flag $::env(RESULTS_DIR)/5_2_keepout_rerouted
file delete -force $flag
lassign [keepout_intruders $block] count nets first
if {$count == 0} {
  utl::info FLW 983 "sensor keep-out: no other net's shape on M1-M5 over the sensor or its halo after the first route"
} else {
  utl::info FLW 984 "sensor keep-out: $count shapes of [llength $nets] other nets, first $first; their wires taken up and routed again with the columns sealed"
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  set seals [keepout_seal $block]
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_keepout_drc.rpt -droute_end_iter 64 -verbose 1
  keepout_unseal $seals
  lassign [keepout_intruders $block] count nets first
  if {$count > 0} {
    utl::error FLW 985 "sensor keep-out: $count shapes of [llength $nets] other nets still over the sensor or its halo, first $first"
  }
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  close [open $flag w]
  utl::info FLW 986 "sensor keep-out: routed again; no other net's shape on M1-M5 over the sensor or its halo"
}
