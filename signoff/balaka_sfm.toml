include = "signoff/balaka_sfm.limits.toml"
design = "design.json"
patience = 4

# flow variant that the files come from (make ... VARIANT=)
[vars]
variant = "base"

[files]
synth = "build/flow/balaka_sfm/results/asap7/balaka_sfm/$variant/1_2_yosys.v"
odb = "build/flow/balaka_sfm/results/asap7/balaka_sfm/$variant/6_final.odb"
gds = "build/flow/balaka_sfm/results/asap7/balaka_sfm/$variant/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "sfm_lane"
lef = "build/flow/lane_abstract/sfm_lane.lef"
gds = "build/flow/lane_abstract/sfm_lane.gds"
lib = { slow = "build/flow/lane_abstract/sfm_lane_slow.lib", typical = "build/flow/lane_abstract/sfm_lane_typical.lib", fast = "build/flow/lane_abstract/sfm_lane_fast.lib" }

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

# ports beyond the specification's budgets; the record, verdict and register budgets hold in shift mode too
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4715]
output_ns = [0.0, 0.4715]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
input_ns = [0.0, 0.4715]
output_ns = [0.0, 0.4715]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rec*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "vrd*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "csr*"
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "every register is a 32-bit word, so the byte offset within the word selects nothing"

# clock domains: clk, reg_clk and the two asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.acknowledge", "u_reg_core.irq", "u_reg_port.request"]
reason = "request, acknowledgment and interrupt levels of the four-phase register port, each through a two-stage sfm_sync"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reset_pipe.u_port_sync.stage"]
modes = ["func"]
reason = "register port reset, synchronized in reg_clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_pipe.u_core_sync.stage"]
modes = ["func"]
reason = "core reset, synchronized in clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.read_data"]
to = ["u_reg_port.csr_rdata"]
reason = "read data held by the core while its acknowledgment is high, taken in reg_clk when the synchronized acknowledgment arrives"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.address", "u_reg_port.write", "u_reg_port.write_data"]
reason = "address, direction and write data held by the protocol while the request is high, and through a port reset, which clears only the request, so they stand still while the synchronized request can still be high; taken in clk behind the synchronized request"
