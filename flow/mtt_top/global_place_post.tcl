source $::env(MTT_TOP_FLOW)/channel_blockage.tcl
source $::env(MTT_TOP_FLOW)/../scripts/scan_stitch_top.tcl
