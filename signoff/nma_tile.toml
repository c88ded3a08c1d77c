include = "signoff/nma_tile.limits.toml"
design = "designs/nma_tile.json"

[files]
synth = "build/synth/nma_tile.v"
odb = "build/tile/final.odb"
gds = "build/tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nma_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nma_tile_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/macro/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; in functional mode the chains are held off"

# Port budgets of the tile, derived in the tile's SDC from the spine's
# stations and ring nodes; counted from the mean clock arrival.
[[timing.port]]
name = "rd_*"
input_ns = [0.015, 0.5]
output_ns = [-0.015, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "wr_*"
input_ns = [0.015, 0.5]
output_ns = [-0.015, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "rsp_*"
input_ns = [0.015, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "wack_count*"
input_ns = [0.015, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "job_done"
output_ns = [-0.015, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "core_rst_n"
input_ns = [0.015, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "ring_rst_n"
input_ns = [0.015, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "ring_*"
input_ns = [0.015, 2.0]
output_ns = [-0.015, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "tile_id*"
input_ns = [0.015, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "scan_*"
input_ns = [0.015, 2.0]
output_ns = [-0.015, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "ring_clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6
