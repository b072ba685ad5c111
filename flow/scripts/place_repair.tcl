# setup repair on the legal placement, with ideal clocks, ahead of the report
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

source $::env(MTT_PLACE_REPORT)
