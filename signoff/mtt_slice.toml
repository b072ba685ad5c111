include = "signoff/mtt_slice.limits.toml"
design = "designs/mtt_slice.json"

# The slice's second routed ECO passes the first ECO's database as odb, for
# the parasitics of a slack run.
[vars]
odb = "build/flow/mtt_slice/results/asap7/mtt_slice/base/6_final.odb"

[files]
synth = "build/flow/mtt_slice/results/asap7/mtt_slice/base/1_2_yosys.v"
odb = "$odb"
gds = "build/flow/mtt_slice/results/asap7/mtt_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mtt_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtt_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains stitched after global placement by the project's scan scripts"

# slice port budgets, the partition's own: 250 ps outside the slice both
# ways, from the mean clock arrival at the slice registers, in both modes
[[timing.port]]
name = "*"
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# slice inputs that the function does not need
[[allow]]
what = "unread_input"
names = ["disp_data[105]"]
reason = "extent_count[8] of the dispatch word is set only for a 256-extent list, whose last index 255 the slice takes from the low eight bits"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no test clock mux; test_mode reaches it so that every partition has the same test ports, and scan_en alone controls its chains"
