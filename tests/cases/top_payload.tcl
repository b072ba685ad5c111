# bit 0 bypasses its flop in station 2, so it crosses in two stages
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set flop [$block findInst {u_payload_station2.out_data\[0\]$_DFF_P_}]
if {$flop eq "NULL"} {
  utl::error FLW 990 "no station 2 flop for bit 0"
}
set input [[$flop findITerm D] getNet]
foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $input
  }
}

source [file join [file dirname [info script]] .. .. scripts check_targets.tcl]
