# Homespun-MLD top level: feeder, LMS combiner, sequencer, register port and eight mld_tile blocks
kind = "block"
kit = "asap7"

# planned size of the top's own logic 35,000 cells as synthesized (the feeder's staging of
# sixteen vectors per tile is inherent to the block scheme); ceiling twice that
cells = 70000

[limits]
# 3% static drop per rail, shared as 1% in the tile and 2% in the top
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# compute clock, 1.125 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.025]

# register port clock, 200 MHz, asynchronous to clk
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# scan shift, 100 MHz on both clock pins
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# samples from the front end, south edge
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.355]

# decisions to the flit layer, north edge
[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.440]

# request/acknowledge register port, north edge, on reg_clk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# tester budget in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# neighbours at the package edge
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# six vectors per cycle sustained, from the workload run's FIGURE vectors_per_cycle
[[goal]]
figure = "bench_vectors_per_cycle"
min = 6.0

# sample to decision, worst over every run's FIGURE latency_cycles
[[goal]]
figure = "bench_max_latency_cycles"
max = 192

# outline at RTL freeze: 561.600 x 189.000 um, about 3:1 along the package edge
[[goal]]
figure = "die_area_um2"
max = 106142.5
