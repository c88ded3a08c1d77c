include = "signoff/nma_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/nma_top.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nma_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nma_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/macro/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "nma_tile"
lef = "build/tile/views/nma_tile.lef"
gds = "build/tile/views/nma_tile.gds"
lib = { slow = "build/tile/views/nma_tile_ss.lib", typical = "build/tile/views/nma_tile_tt.lib", fast = "build/tile/views/nma_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; in functional mode the chains and the reset bypass are held off"
