# nma_top: spine, top-level integration and the four tiles
kind = "block"
kit = "asap7"

# spine planned at 16,000 cells; ceiling at twice that
cells = 32000

[limits]
# 3% per rail, shared: 2.25% at the top, 0.75% inside the tile
ir_drop_pct = 2.25

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# rank ports, on core_clk
[[timing.port]]
name = "rk*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ring ports, on ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10


# outline at RTL freeze: 377.568 x 354.240 um (two tiles, a 69.984 um spine,
# a 10.8 um channel and a 30.24 um south strip)
[[goal]]
figure = "die_area_um2"
min = 133749
max = 133750

# throughput, from the workload run of the top's bench
[[goal]]
figure = "scan_values_per_lane_cycle"
value = "bench_scan_values_per_cycle / bench_compare_lanes"
min = 0.99

[[goal]]
figure = "bench_agg_rows_per_cycle"
min = 1.98

[[goal]]
figure = "bench_agg_hot_rows_per_cycle"
min = 1.98
