include = "signoff/balaka_sfm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/balaka_sfm/results/asap7/balaka_sfm/base/1_2_yosys.v"
odb = "build/flow/balaka_sfm/results/asap7/balaka_sfm/base/6_final.odb"
gds = "build/flow/balaka_sfm/results/asap7/balaka_sfm/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "sfm_lane"
lef = "build/flow/sfm_lane/results/asap7/sfm_lane/base/sfm_lane.lef"
gds = "build/flow/sfm_lane/results/asap7/sfm_lane/base/6_final.gds"
lib = { slow = "build/flow/sfm_lane/views/sfm_lane_slow.lib", typical = "build/flow/sfm_lane/views/sfm_lane_typical.lib", fast = "build/flow/sfm_lane/views/sfm_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/balaka_sfm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/balaka_sfm_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
