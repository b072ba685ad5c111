# shift clock
# With test_mode high the test clock muxes put the reg_clk domain and the
# sensor interface registers on clk, so clk is the only clock.
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros
# The SRAM models have a typical view only, so their delays get twice the
# derate of the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# thermal sensor
# Its three views carry the same figures from its data sheet, so they are a
# typical view in effect and take the SRAMs' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */thermal_sensor]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */thermal_sensor]

# test inputs
# scan_en is held high for the whole shift, so the chains are timed through
# SI, and test_mode is high throughout scan test.
# The top's routed ECO reads this file with MTT_TEST_CASE_FREE set, to list
# the shift mode's hold misses: OpenSTA passes no clock edge through a clock
# gate whose test enable is held at 1, which leaves the gated registers
# untimed there, while sign-off times them. With both inputs free and clk
# the only clock, the test clock muxes still pass clk.
if {![info exists ::env(MTT_TEST_CASE_FREE)]} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# stopped sensor clock
# test_mode holds the sensor clock gate's enable low, which the timer cannot
# see through the latch of the gate, so clk is stopped at the gate output.
# The sensor is rated for 125 MHz and is never clocked in shift.
set_sense -type clock -stop_propagation -clocks [get_clocks clk] \
  [get_pins u_sensor_if.u_sensor_clock_gate.u_cell/GCLK]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
# The tester drives and samples every port on clk, at half the shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set tester_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {rst_n reg_rst_n}} {
    lappend tester_inputs $port
  }
}
set_input_delay {*}$outside -max 2500 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 2500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# resets
# As in func, both resets are released through a two-flop synchronizer in each
# domain that they reach (the crossings check holds them to those flops), and
# the tester holds them steady through shift, so their ports get the func bound
# of 1 ns, no port budget and no removal check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
