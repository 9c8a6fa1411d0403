# subsystem top: its own cells only, the partitions are hardened blocks
kind = "block"
kit = "asap7"
cells = 60000   # twice the estimate of 30,000

[limits]
ir_drop_pct = 2.0   # of the 3% per rail; each partition keeps 1%

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# clk at 1,413.12 MHz in functional mode, 100 MHz in scan shift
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

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# port budgets, functional mode
[[timing.port]]
name = "bearer_*"
modes = ["func"]
input_ns = [0.0, 0.283]
output_ns = [0.0, 0.283]

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.318]
output_ns = [0.0, 0.318]

[[timing.port]]
name = "sym_strobe"
modes = ["func"]
input_ns = [0.0, 0.248]

[[timing.port]]
name = "pre_*"
modes = ["func"]
output_ns = [0.0, 0.354]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# crossbar read round trip without contention, from the workload run
[[goal]]
figure = "bench_read_cycles"
max = 8

# 4n line-tones a cycle: a 4,096-tone symbol on 16 lines spans 16,384/n cycles
[[goal]]
figure = "symbol_lane_cycles"
value = "bench_symbol_cycles * bench_lanes"
max = 16384

[[goal]]
figure = "bench_lanes"
min = 1
max = 4

# outline fixed at RTL freeze: 483.840 x 774.144 um, 1.6:1
[[goal]]
figure = "die_area_um2"
max = 374562

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.599
max = 1.601
