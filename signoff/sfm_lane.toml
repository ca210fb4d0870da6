include = "signoff/sfm_lane.limits.toml"
design = "designs/sfm_lane.json"

# flow variant that the files come from (make ... VARIANT=)
[vars]
variant = "base"

[files]
synth = "build/flow/sfm_lane/results/asap7/sfm_lane/$variant/1_2_yosys.v"
odb = "build/flow/sfm_lane/results/asap7/sfm_lane/$variant/6_final.odb"
gds = "build/flow/sfm_lane/results/asap7/sfm_lane/$variant/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# the lane's own bench, which checks at its ports what the top's bench cannot see
[[extra_bench]]
top = "sfm_lane_tb"
files = ["tests/unit/sfm_lane_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[[mode]]
name = "func"
sdc = ["constraints/sfm_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfm_lane_shift.sdc"]

[[allow]]
what = "unread_input"
names = ["rec_data[24]", "rec_data[25]"]
reason = "the parsed MSS is compared with table entries whose two low bits are clear, so its own two low bits decide nothing"

[[allow]]
what = "unread_input"
names = ["rec_data[43]", "rec_data[45]", "rec_data[46]", "rec_data[47]"]
reason = "classification reads only the SYN, ACK, RST and FIN flags, and PSH, URG, ECE and CWR change no class"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane's reset comes from the top's reset pipeline, which alone takes test mode, and the port keeps the partition's scan interface whole"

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
input_ns = [0.050, 0.743]
output_ns = [0.0, 0.743]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5
