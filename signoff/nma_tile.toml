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
