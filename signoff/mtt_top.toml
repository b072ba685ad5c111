include = ["signoff/mtt_top.limits.toml", "signoff/mtt_top.power.toml"]
design = "designs/mtt_top.json"
related_clocks = [["clk", "sensor_clk"]]

# the slice flow's work folder; CI passes its own with -D
# The top's routed ECO passes its database before the ECO as odb, for the
# parasitics of a slack run.
[vars]
slice = "build/flow/mtt_slice"
odb = "build/flow/mtt_top/results/asap7/mtt_top/base/6_final.odb"

[files]
synth = "build/flow/mtt_top/results/asap7/mtt_top/base/1_2_yosys.v"
odb = "$odb"
gds = "build/flow/mtt_top/results/asap7/mtt_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mtt_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtt_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor/thermal_sensor_slow.lib", typical = "views/thermal_sensor/thermal_sensor_typical.lib", fast = "views/thermal_sensor/thermal_sensor_fast.lib" }
model = ["tb/models/thermal_sensor_model.sv"]

[[macro]]
name = "mtt_slice"
lef = "$slice/results/asap7/mtt_slice/base/mtt_slice.lef"
gds = "$slice/results/asap7/mtt_slice/base/6_final.gds"
lib = { slow = "$slice/views/mtt_slice_slow.lib", typical = "$slice/views/mtt_slice_typical.lib", fast = "$slice/views/mtt_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, lockup latches and chains are added after synthesis by the project's scan scripts"

# scan ports in func, which carry no functional data, at half the period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# every port in shift at half the 5 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# the sensor's 1.5 mA at the typical corner's 0.7 V
[power.macro_mw]
thermal_sensor = 1.05

# clock-domain crossings and asynchronous inputs (the plan, Clocks)
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.u_core_side.ack", "u_reg_port.u_core_side.ready", "u_reg_port.u_host_side.request"]
reason = "four-phase handshake between reg_clk and clk, each phase signal through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_port.u_core_port_reset_sync.first_stage", "u_reg_port.u_core_port_reset_sync.sync_rst_n", "u_reg_port.u_host_reset_sync.first_stage", "u_reg_port.u_host_reset_sync.sync_rst_n"]
reason = "the register-port reset is asserted asynchronously and released through a reset synchronizer in each domain that it resets"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_port_reset_sync.first_stage", "u_port_reset_sync.sync_rst_n"]
reason = "the core reset is asserted asynchronously and released through a reset synchronizer on clk; synthesis merges the core's synchronizer with the port handshakes' one, which has the same registers, and keeps the latter's name"

[[crossing]]
scheme = "reset"
from = ["u_port_reset_sync.sync_rst_n"]
to = ["u_reg_port.u_host_core_reset_sync.first_stage", "u_reg_port.u_host_core_reset_sync.sync_rst_n"]
reason = "the register port's host side learns of a core reset through a reset synchronizer on reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.u_core_side.ack_rdata"]
to = ["u_reg_port.u_host_side.reg_rdata"]
reason = "read data held stable by the core side until the acknowledge, which reaches reg_clk through the handshake's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.u_host_side.command_descriptor", "u_reg_port.u_host_side.command_addr", "u_reg_port.u_host_side.command_write", "u_reg_port.u_host_side.command_wdata"]
reason = "command words held stable by the host side while the request is raised, and read on clk only after the request's synchronizer"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain enters a slice and where it leaves the reg_clk domain (the plan, Test)"

[[allow]]
what = "unread_input"
names = ["axi_rid", "reg_addr[0]", "reg_addr[1]"]
reason = "the read manager issues every burst with ID 0, so rid carries nothing (the interface, Misses and fills); reg_addr[1:0] are ignored, accesses being whole words (the interface, Register port)"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_arid", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "axi_arsize", "axi_arburst"]
reason = "the read manager issues INCR bursts of at most 16 beats of 64 bytes with ID 0 from 64-byte aligned addresses (the interface, Misses and fills)"

[[allow]]
what = "constant_output"
names = ["seg_data[112]", "seg_data[113]", "seg_data[114]", "seg_data[115]", "seg_data[116]", "seg_data[117]", "seg_data[118]", "seg_data[119]", "seg_data[120]", "seg_data[121]", "seg_data[122]", "seg_data[123]", "seg_data[124]", "seg_data[125]", "seg_data[126]", "seg_data[127]"]
reason = "bits 127 to 112 of the segment word are reserved and driven 0 (the interface, Segment word)"
