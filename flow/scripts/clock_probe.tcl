# One-corner clock probe, run by the clock-tree hook in a session of its own
# (openroad -exit). With the slow and fast corners in one session, the
# generated sensor clock's source latency mixes them: the flow read the
# sensor's registers at 902 ps where a session with the slow corner alone
# reads 1,127 ps. This session loads the slow corner alone, as sign-off does.
# usage: PROBE_DB, PROBE_SDC and PROBE_CLOCKS in the environment; prints one
# line 'PROBE clock mean_seconds' for each clock.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(PROBE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(MTT_CLOCK_RC_LAYER)
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
sta::worst_slack_cmd max
foreach clock $::env(PROBE_CLOCKS) {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] != 1} {
    puts "PROBE-ERROR no single-corner mean for $clock"
    exit 1
  }
  puts "PROBE $clock [lindex $means 1]"
}
