# framer core partition
kind = "block"
kit = "asap7"
cells = 120000   # twice the estimate of 60,000

[limits]
ir_drop_pct = 1.0   # of the 3% per rail; the top grid keeps 2%

[power]
macro_mw.fakeram_256x64 = 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7076
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# outline at 64% utilization in the west column: 79.488 um wide, at most 287.280 um high
[[goal]]
figure = "die_area_um2"
max = 23000
