# nma_tile: the hardened tile partition, placed four times
kind = "block"
kit = "asap7"

# planned 26,000 cells; ceiling at twice that
cells = 52000

[limits]
# 3% per rail, shared: 0.75% inside the tile, 2.25% at the top
ir_drop_pct = 0.75

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.035]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]


# outline at RTL freeze: 153.792 x 155.520 um, 53% utilization at placement
[[goal]]
figure = "die_area_um2"
min = 23917
max = 23918
