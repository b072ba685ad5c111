source $::env(MTT_TOP_FLOW)/sizes.tcl

# channels between the slices, during global placement
# The channels are left to routing. A placement blockage cannot keep the
# global placer out of them, because it counts every blockage against the
# free area of each payload fence, and with the channels' area the fences
# overflow and placement diverges (GPL-0305). Cutting the rows instead stops
# check_placement (a vector range error). The free sites of the channel rows
# are therefore filled with fixed decap and filler cells for global placement, and
# channel_blockage.tcl takes them out again afterwards.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fillers [lmap name {DECAPx10_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLERxp5_ASAP7_75t_R} {[ord::get_db] findMaster $name}]
set channel_llx [expr {round(($core_llx + $slice_width) * $dbu)}]
set channel_urx [expr {round(($core_urx - $slice_width) * $dbu)}]
set channels [list \
  [list $channel_llx [expr {round($core_lly * $dbu)}] $channel_urx [expr {round(($core_lly + $slice_height) * $dbu)}]] \
  [list $channel_llx [expr {round(($core_ury - $slice_height) * $dbu)}] $channel_urx [expr {round($core_ury * $dbu)}]]]

# cells already in the channel rows, the taps and end caps
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set count 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach channel $channels {
    lassign $channel llx lly urx ury
    if {[$row_box yMin] < $lly || [$row_box yMax] > $ury || [$row_box xMax] <= $llx || [$row_box xMin] >= $urx} {
      continue
    }
    set step [$row getSpacing]
    set x [expr {[$row_box xMin] + ((max([$row_box xMin], $llx) - [$row_box xMin] + $step - 1) / $step) * $step}]
    set end [expr {min([$row_box xMax], $urx)}]
    set busy [expr {[dict exists $taken [$row_box yMin]] ? [dict get $taken [$row_box yMin]] : {}}]
    while {$x < $end} {
      set limit $end
      set next ""
      foreach span $busy {
        lassign $span low high
        if {$high > $x && $low < $limit} {
          set limit [expr {max($x, $low)}]
          set next $high
        }
      }
      set filler ""
      foreach candidate $fillers {
        if {$x + [$candidate getWidth] <= $limit} {
          set filler $candidate
          break
        }
      }
      if {$filler eq ""} {
        if {$next eq ""} {
          break
        }
        set x [expr {[$row_box xMin] + (($next - [$row_box xMin] + $step - 1) / $step) * $step}]
        continue
      }
      set inst [odb::dbInst_create $block $filler channel_fill_$count]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$row_box yMin]
      $inst setPlacementStatus FIRM
      incr count
      set x [expr {$x + [$filler getWidth]}]
    }
  }
}
utl::info FLW 981 "$count decap and filler cells hold the channels during global placement"
