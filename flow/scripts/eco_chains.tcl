# Repeater chains on the port paths that still miss setup after repair_timing.
# A run of single-load buffers between a driver and its one load is taken out,
# and ECO_CHAIN_CELL repeaters are set at even steps of at most
# ECO_CHAIN_STEP um along an L-shaped line from the driver to the load, on
# whichever of the two bends keeps clear of the blocks. repair_timing leaves
# such chains as they are (the second ECO kept a 250 um final wire on the
# slice's scan outputs and BUFx2 repeaters on scan_in[8]).
set chain_cell [expr {[info exists ::env(ECO_CHAIN_CELL)] ? $::env(ECO_CHAIN_CELL) : "BUFx12f_ASAP7_75t_SL"}]
set chain_step [expr {[info exists ::env(ECO_CHAIN_STEP)] ? $::env(ECO_CHAIN_STEP) : 60.0}]

source [file join $eco_script_dir eco_lines.tcl]

# the data part of each path, from its endpoint back to its start; a path
# with a port at neither end is left to repair_timing
set chain_runs {}
set chain_endpoints {}
set chain_seen [dict create]
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
  -endpoint_path_count 1 -slack_max [expr {$setup_margin * 1e-12}]] {
  set names {}
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    if {[regexp {/(CLK|clk)$} $name]} { break }
    lappend names $name
  }
  if {[string first / [lindex $names 0]] >= 0 && [string first / [lindex $names end]] >= 0} { continue }
  lappend chain_endpoints [$path_end pin]
  set run {}
  set previous ""
  foreach name $names {
    set inst [expr {[string first / $name] < 0 ? "NULL" : [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]}]
    if {$inst ne "NULL" && [repeater $inst]} {
      if {[llength $run] == 0} { set load_name $previous }
      if {[lindex $run end] ne $inst} { lappend run $inst }
    } elseif {[llength $run] > 0} {
      if {![dict exists $chain_seen [[lindex $run 0] getName]]} {
        lappend chain_runs [list [lreverse $run] $load_name]
        foreach member $run { dict set chain_seen [$member getName] 1 }
      }
      set run {}
    }
    set previous $name
  }
}

set chain_index 0
foreach entry $chain_runs {
  lassign $entry run load_name
  set first [lindex $run 0]
  set last [lindex $run end]
  set driver_net [[$first findITerm A] getNet]
  set driver [other_iterm $driver_net [$first findITerm A]]
  set load [other_iterm [[$last findITerm Y] getNet] [$last findITerm Y]]
  set load_inst [$load getInst]
  set load_pin [[$load getMTerm] getName]
  $load disconnect
  foreach inst $run {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  [$load_inst findITerm $load_pin] connect $driver_net
  lappend moved_net_names [$driver_net getName]
  set load [$load_inst findITerm $load_pin]

  lassign [repeat_line $block $driver $load $load_name $chain_cell $chain_step eco_chain_$chain_index] count length bend_x bend_y
  utl::info FLW 970 [format "routed ECO: %d buffers from %s to %s replaced by %d x %s over %.1f um, bend at (%.1f %.1f)" \
    [llength $run] [[$driver getInst] getName] $load_name $count $chain_cell $length $bend_x $bend_y]
  incr chain_index
}
foreach pin $chain_endpoints {
  set path_end [lindex [find_timing_paths -path_delay max -corner slow -to $pin -group_path_count 1] 0]
  utl::info FLW 969 [format "routed ECO: port path to %s, setup %.1f ps after its chains" [get_full_name $pin] [expr {[$path_end slack] * 1e12}]]
}
