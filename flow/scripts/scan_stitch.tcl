set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# scan flops by location
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFHx* [[$inst getMaster] getName]]} { continue }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $flops] < $chains} {
  utl::error FLW 931 "scan stitch: only [llength $flops] scan flops"
}

# Flops are taken one clock branch at a time, branches in order of their mean
# x, each in bands of 20 rows, and the order is cut into equal chains. A chain
# then changes branch only some forty times, because each change between
# branches of different latency needs hold buffers.
set band [expr {round(5.4 * $dbu)}]

proc serpentine {flops band north} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
  }
  set keys [lsort -integer [dict keys $rows]]
  if {!$north} { set keys [lreverse $keys] }
  set path {}
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {!$eastward} { set row [lreverse $row] }
    lappend path {*}$row
    set eastward [expr {!$eastward}]
  }
  return $path
}

source [file join [file dirname [info script]] scan_procs.tcl]

set branches [dict create]
foreach flop $flops {
  set clock_net [[[lindex $flop 0] findITerm CLK] getNet]
  dict lappend branches [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}] $flop
}
set ranked {}
dict for {name members} $branches {
  set sum 0
  foreach member $members { incr sum [lindex $member 1] }
  lappend ranked [list [expr {$sum / [llength $members]}] $name]
}
set order {}
set north 1
foreach entry [lsort -integer -index 0 $ranked] {
  lappend order {*}[serpentine [dict get $branches [lindex $entry 1]] $band $north]
  set north [expr {!$north}]
}

set per_chain [expr {double([llength $order]) / $chains}]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < $chains} {incr chain} {
  set path [lrange $order [expr {round($chain * $per_chain)}] [expr {round(($chain + 1) * $per_chain) - 1}]]

  # scan_in to the first SI, then each QN to the next SI
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $path {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [driver_net $block [$inst findITerm QN] "[$inst getName]_scan_qn"]
  }

  # last QN to scan_out through a buffer at the pin
  set port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$port getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set old [$iterm getInst]
      $iterm disconnect
      remove_dangling $block $old
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + round(1.08 * $dbu)}]
  $buffer setPlacementStatus PLACED

  utl::info FLW 932 "scan chain $chain: [llength $path] flops"
}

global_connect
