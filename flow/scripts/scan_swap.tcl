set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 921 "scan_en has no net"
}

# DFFHQN to SDFH of the same drive
# SI stays open until the chains are stitched after placement. ASAP7 has no
# scan flop with an asynchronous reset, so such flops keep their cell and are
# reported.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    if {[regexp {^DFF|^SDF} $master] && ![string match SDFH* $master]} { lappend kept $master }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 922 "no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 923 "scan swap: $swapped flops now SDFH"
foreach master [lsort -unique $kept] {
  utl::warn FLW 924 "scan swap: [llength [lsearch -all $kept $master]] $master left out of the chains"
}
