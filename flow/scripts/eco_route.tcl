# Detailed route of the routed ECO's edited database (5_2_eco_placed.odb,
# written by flow/scripts/routed_eco.tcl with ECO_ROUTE_SEPARATE=1).
#
# When the router stops on a pin without access point (DRT-1231) on a net that
# the ECO did not touch, flow/Makefile adds the pin to 5_2_eco_access.txt and
# runs this stage again: the wires of that cell's nets, and of the cells in
# its row within ECO_NEIGHBOUR_REACH um, are then taken up before the route.
# The columns over the sensor's pins are sealed around its own nets for the
# route (flow/scripts/keepout_seal.tcl), and the stage fails if any other
# net's shape stands on M1 to M5 over the sensor or its halo after it.
# Writes 5_2_route_leaves.odb and an empty 5_2_vt_swaps.txt (the top takes
# no Vt swaps on the flow's own extraction; see routed_eco.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] eco_neighbours.tcl]
source [file join [file dirname [file normalize [info script]]] keepout_seal.tcl]
load_design 5_2_eco_placed.odb 5_1_grt.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {[info exists ::env(ECO_NEIGHBOUR_REACH)] ? $::env(ECO_NEIGHBOUR_REACH) : 0}]

set list_file $::env(RESULTS_DIR)/5_2_eco_access.txt
set pins {}
if {[file exists $list_file]} {
  set channel [open $list_file]
  set pins [split [string trim [read $channel]] "\n"]
  close $channel
}
if {[llength $pins] > 0} {
  set rows [eco_rows $block]
  set names {}
  foreach pin $pins {
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 971 "ECO route: no instance for pin $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend names [$net getName]
      }
    }
    lappend names {*}[eco_row_neighbour_nets $block $rows $inst [expr {int($reach * $dbu)}]]
  }
  set destroyed [eco_destroy_wires $block $names]
  utl::info FLW 970 "ECO route: wires of $destroyed nets at [llength $pins] pins without access point taken up"
}

# With ECO_ROUTE_ALL, every signal and clock wire is taken up and the whole
# block is routed again on the global route's guides. The incremental route
# of the top's ECO stopped twice in its third pass with DRT-1231 on nets that
# it had not touched (u_lookup.fault_tag[2]$_DFF_P_/SI, then
# u_dispatch_station3.skid_data[60]$_DFF_P_/SI): the router searches a net's
# pins from its old wires, which need not end on the access points that the
# ECO's new pin-access pass gives, and a pin whose access points then all lie
# outside the worker stops the route. A full route starts every net from the
# new access points.
# With ECO_ROUTE_KEEP_CLOCK as well, clock nets that still have their wires
# keep them: the third build's full route after its ECO gave the fill
# writer's gated branch 53 ps more latency, and its hold from the fill
# buffers doubled.
# The sensor's own nets keep their wires as well, so that the columns over
# its pins can be sealed around them (flow/scripts/keepout_seal.tcl).
set sensor_nets [keepout_own_nets $block]
if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)} {
  set keep_clock [expr {[info exists ::env(ECO_ROUTE_KEEP_CLOCK)] && $::env(ECO_ROUTE_KEEP_CLOCK)}]
  set taken 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    if {$keep_clock && [$net getSigType] eq "CLOCK"} { continue }
    if {[dict exists $sensor_nets [$net getName]]} { continue }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  utl::info FLW 968 "ECO route: wires of $taken routed nets taken up[expr {$keep_clock ? ", clock nets kept" : ""}], the sensor's nets kept; the block is routed again on its guides"
}

set seals [keepout_seal $block]
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter 64 -verbose 1
keepout_unseal $seals
orfs_write_db $::env(RESULTS_DIR)/5_2_route_leaves.odb
close [open $::env(RESULTS_DIR)/5_2_vt_swaps.txt w]
utl::info FLW 969 "ECO route: routed; no Vt swaps on the flow's extraction"
lassign [keepout_intruders $block] count nets first
if {$count > 0} {
  utl::error FLW 981 "ECO route: $count shapes of [llength $nets] other nets on M1-M5 over the sensor or its halo, first $first"
}
utl::info FLW 982 "ECO route: no other net's shape on M1-M5 over the sensor or its halo"
