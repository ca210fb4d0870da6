include = "signoff/sfm_lane.limits.toml"
design = "designs/sfm_lane.json"

[files]
synth = "build/flow/sfm_lane/results/asap7/sfm_lane/base/1_2_yosys.v"
odb = "build/flow/sfm_lane/results/asap7/sfm_lane/base/6_final.odb"
gds = "build/flow/sfm_lane/results/asap7/sfm_lane/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sfm_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfm_lane_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four scan chains are stitched after global placement"

# partition budgets, derived from the top's in the specification (Partition ports)
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.4715]
output_ns = [0.0, 0.4715]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out*"
input_ns = [0.0, 0.4715]
output_ns = [0.0, 0.4715]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
input_ns = [0.0, 0.743]
output_ns = [0.0, 0.743]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5
