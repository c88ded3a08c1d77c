include = ["signoff/nma_top.limits.toml", "signoff/nma_top_bumps.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/nma_top.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nma_top_func.sdc", "constraints/nma_top_func_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nma_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/macro/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "nma_tile"
lef = "build/tile/nma_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/nma_tile_SS.lib", typical = "build/tile/nma_tile_TT.lib", fast = "build/tile/nma_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; in functional mode the chains and the reset bypass are held off"

# Port budgets beyond the specification's: the same budgets in shift mode,
# the scan ports, and the drivers of the clock, reset and test pins.
[[timing.port]]
name = "rk*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "core_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_rst_n"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
