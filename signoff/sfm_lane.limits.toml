kind = "block"
kit = "asap7"

# twice the partition's planned 25,000 cells
cells = 50000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# the partition's share of the 2% static drop for each rail
[limits]
ir_drop_pct = 0.5

[power]
macro_mw.fakeregfile_128x64 = 2.0
