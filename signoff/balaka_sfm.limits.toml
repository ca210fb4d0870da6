kind = "block"
kit = "asap7"

# twice the top's planned 15,000 cells of its own logic
cells = 30000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.120, 0.120]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.120, 0.120]

# records from the adjacent parser
[[timing.port]]
name = "rec*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# verdicts to the packet editor across the packet buffer
[[timing.port]]
name = "vrd*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# register port and interrupt
[[timing.port]]
name = "csr*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the top's share of the 2% static drop for each rail
[limits]
ir_drop_pct = 1.5

# worst lane's mean cycles between accepted records in the single-destination flood
[[goal]]
figure = "bench_record_interval_cycles"
max = 7.0
