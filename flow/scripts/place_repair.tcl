# The detailed placement step sources the platform's RC settings again, so a
# level's own wire estimates (LAYER_PARASITICS_FILE) are read once more.
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
}

# Inputs that the constraints hold by case analysis (MTT_REPAIR_HELD_INPUTS,
# test_mode at the top) are constants to the resizer, which then leaves their
# nets unbuffered, while sign-off limits their slew like any other net's. Their
# case analysis is lifted for one repair of slew and load, so that their nets
# are buffered like the rest, and set again before the setup repair.
if {[info exists ::env(MTT_REPAIR_HELD_INPUTS)] && $::env(MTT_REPAIR_HELD_INPUTS) ne ""} {
  foreach port $::env(MTT_REPAIR_HELD_INPUTS) {
    unset_case_analysis [get_ports $port]
  }
  estimate_parasitics -placement
  repair_design_helper
  foreach port $::env(MTT_REPAIR_HELD_INPUTS) {
    set_case_analysis 0 [get_ports $port]
  }
  detailed_placement
  foreach port $::env(MTT_REPAIR_HELD_INPUTS) {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    puts "held input $port: [llength [$net getITerms]] loads on its own net after repair"
  }
}

# setup repair on the legal placement, with ideal clocks, ahead of the report;
# scan_en is held low for it where the flow leaves it free, as sign-off's func
# mode holds it
estimate_parasitics -placement
set scan_enable_held [info exists ::env(MTT_SCAN_ENABLE_FREE)]
if {$scan_enable_held} { set_case_analysis 0 [get_ports scan_en] }
repair_timing_helper -setup
if {$scan_enable_held} { unset_case_analysis [get_ports scan_en] }
detailed_placement
estimate_parasitics -placement

source $::env(MTT_PLACE_REPORT)
