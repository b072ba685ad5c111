source $::env(MTT_TOP_FLOW)/sizes.tcl

# channels between the slices, from legalization on
# The decap and filler cells that held the channels during global placement
# are taken out. A soft blockage marks the channels, so that the legalizer can
# still put the repeaters of the long port and slice nets there, while logic
# that global placement kept out stays out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set removed 0
foreach inst [$block getInsts] {
  if {[string match channel_fill_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

set channel_llx [expr {round(($core_llx + $slice_width) * $dbu)}]
set channel_urx [expr {round(($core_urx - $slice_width) * $dbu)}]
foreach {low high} [list $core_lly [expr {$core_lly + $slice_height}] [expr {$core_ury - $slice_height}] $core_ury] {
  set blockage [odb::dbBlockage_create $block $channel_llx [expr {round($low * $dbu)}] $channel_urx [expr {round($high * $dbu)}]]
  $blockage setSoft
}
utl::info FLW 982 "$removed channel fill cells removed, channels marked"
