# Homespun-MLD detector tile, hardened once and placed eight times in mld_top
kind = "block"
kit = "asap7"

# planned size 27,000 cells at two survivors; ceiling twice that
cells = 54000

[limits]
# 3% static drop per rail, shared as 1% in the tile and 2% in the top
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
# each SRAM is counted at the estimated 4 mW
macro_mw.fakeregfile_128x64 = 4.0

# compute clock, 1.125 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.025]

# scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# outline at RTL freeze: 134.784 x 66.960 um, 2:1 at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 9025.2
