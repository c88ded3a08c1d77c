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

[[allow]]
what = "unread_input"
names = ["rk*_wack_tag[0]", "rk*_wack_tag[1]", "rk*_wack_tag[2]", "rk*_wack_tag[3]", "rk*_wack_tag[4]", "rk*_wack_tag[5]", "rk*_wack_tag[6]"]
reason = "a write acknowledge's lower seven tag bits carry no meaning for the block (Interface, rank ports): only the tile field, bits 8 and 7, is read"

# Clock-domain crossings of the spine. The scan entries come first, so that
# no later entry takes their crossings.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in"]
reason = "scan inputs reach only scan flops' scan inputs, which are not selected while scan_en is 0; in functional mode they are timed for hold only, so they count as asynchronous"

[[crossing]]
scheme = "synchroniser"
from = ["u_irq.clear_ack", "u_irq.pending", "u_ring_master.clear_req"]
reason = "the pending-bit clear handshake: single-bit levels, each into a two-stage nma_sync of the other domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "ring_rst_n"]
reason = "each reset pin goes only into its nma_reset_sync chain, whose output is then pipelined to the branches"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; in functional mode the chains and the reset bypass are held off"

# The runs core_reset and ring_reset reset with pulses that hold no clock
# edge, which only the synchronizer's asynchronous clear can catch.
[[mutants.keep]]
module = "nma_reset_sync"
reason = "its asynchronous clear is its function: in the mutated model the clear of the ring synchronizer's first flop goes through a mutant's gate, and the simulation did not clear the flop on that gate's fall during a 0.3 ns ring_rst_n pulse, so ring_reset failed with no mutant on; the synchronizer is simulated as written"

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
