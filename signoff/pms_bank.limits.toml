# table bank partition, four instances
kind = "block"
kit = "asap7"
cells = 90000   # twice the estimate of 45,000

[limits]
ir_drop_pct = 1.0   # of the 3% per rail; the top grid keeps 2%

[power]
macro_mw.fakeram_256x128 = 3.0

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

# outline fixed at RTL freeze: 358.992 x 183.600 um, at 62% utilization
[[goal]]
figure = "die_area_um2"
max = 65911
