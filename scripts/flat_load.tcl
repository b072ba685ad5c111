# both levels flat with sign-off's parasitics, each slice copy with its own,
# for the script that sets check and sources this file
set project [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set mode $::env(MODE)
set slice_out $::env(SLICE_OUT)
set top_out $::env(TOP_OUT)

set corner_code [dict get {slow SS fast FF} $corner]
set sensor_view [dict get {slow slow fast fast} $corner]

foreach path [list $slice_out/layout/final.v $top_out/layout/final.v \
  $slice_out/parasitics/$corner_code.spef $top_out/parasitics/$corner_code.spef] {
  if {![file exists $path]} {
    puts "$check FAIL: no $path"
    exit 1
  }
}

# libraries of one corner
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_${corner_code}_nldm_*.lib*] {
  if {[string match *FAKE* $library]} { continue }
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $project/views/thermal_sensor/thermal_sensor_$sensor_view.lib

# both levels flat, each slice copy with its own parasitics
read_verilog $slice_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design mtt_top
read_spef $top_out/parasitics/$corner_code.spef
foreach copy {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $copy $slice_out/parasitics/$corner_code.spef
}

set ::clock_tree_built 1
read_sdc $project/constraints/mtt_top_$mode.sdc
