# core clock
create_clock -name clk -period 1000 [get_ports clk]

# sensor clock
# The gate passes one clk pulse in eight, when the divide counter reads 7, so
# the generated clock follows clk edges 1, 2 and 17. It is defined on the gate
# output because the counter is its enable, not a clock.
set sensor_gate [get_pins u_sensor_if.u_sensor_clock_gate.u_cell/GCLK]
create_generated_clock -name sensor_clk -source [get_ports clk] -edges {1 2 17} $sensor_gate

# forwarded sensor clock, the reference of therm_alarm
create_generated_clock -name therm_clk -source $sensor_gate -master_clock sensor_clk -divide_by 1 \
  [get_ports therm_clk]

# register-port clock, asynchronous to clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
# The flow sets MTT_SCAN_ENABLE_FREE so that shift paths get hold repair too.
# test_mode stays held, because with it free the test clock muxes put clk on
# the register port, which is then timed against clk.
if {![info exists ::env(MTT_SCAN_ENABLE_FREE)]} {
  # scan_en is low in functional operation, and the shift mode times the scan paths.
  set_case_analysis 0 [get_ports scan_en]
}
# test_mode is low in functional operation, so the test clock muxes pass reg_clk and sensor_clk.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# request and segment ports
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 450 [get_ports {req_valid req_data[*] seg_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {req_valid req_data[*] seg_ready}]
set_output_delay {*}$core_outside -max 450 [get_ports {req_ready seg_valid seg_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {req_ready seg_valid seg_data[*]}]

# AXI4 read manager
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready}]
set_input_delay {*}$core_outside -max 550 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 550 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# payload bus
set_input_delay {*}$core_outside -max 500 [get_ports {pld_in_valid pld_in_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {pld_in_valid pld_in_data[*]}]
set_output_delay {*}$core_outside -max 500 [get_ports {pld_out_valid pld_out_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {pld_out_valid pld_out_data[*]}]

# scan ports, which carry no functional data, at half the period
set_input_delay {*}$core_outside -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# register port, 40% of reg_clk
set reg_outside [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 4000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 4000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# sensor alarm, 50% of the sensor period after the therm_clk edge that launched it
set_output_delay {*}[at_mean_arrival therm_clk] -max 4000 [get_ports therm_alarm]
set_output_delay {*}[at_mean_arrival therm_clk] -min 0 [get_ports therm_alarm]
# The port is the alarm register gated by alarm_shown, a clk register that
# changes only while the alarm register is 0 (after 16 cycles of a core reset,
# and once the sensor-domain reset has ended; Twite-MTT interface, section
# Thermal sensor), so its changes never reach the port. The bench checks in
# every test and through every reset that therm_alarm changes only within
# 4 ns after a therm_clk rise. alarm_shown is the only register on clk
# whose paths reach the port (the alarm register runs on sensor_clk), and the
# exception names the clock, because the flow replaces the register by its
# scan flop after the constraints are read.
set_false_path -from [get_clocks clk] -to [get_ports therm_alarm]

# resets
# Both resets assert asynchronously and are released through a synchronizer
# in each domain that they reach, so their ports get a bound and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# crossings between reg_clk and clk
# Every crossing is a four-phase handshake or a reset through a two-flop
# synchronizer, and the data it qualifies is stable for the whole handshake.
# The bound keeps each crossing within one clk period, and hold is not
# checked because the clocks have no phase relation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
