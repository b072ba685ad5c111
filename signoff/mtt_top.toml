include = ["signoff/mtt_top.limits.toml", "signoff/mtt_top.power.toml"]
design = "designs/mtt_top.json"
related_clocks = [["clk", "sensor_clk"]]

# the slice flow's work folder; CI passes its own with -D
[vars]
slice = "build/flow/mtt_slice"

[files]
synth = "build/flow/mtt_top/results/asap7/mtt_top/base/1_2_yosys.v"
odb = "build/flow/mtt_top/results/asap7/mtt_top/base/6_final.odb"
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
