include = "signoff/nma_tile.limits.toml"
design = "designs/nma_tile.json"

[files]
synth = "build/synth/nma_tile.v"
odb = "build/tile/final.odb"
gds = "build/tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nma_tile_func.sdc", "constraints/nma_tile_func_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nma_tile_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/macro/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.v"]

[[allow]]
what = "constant_output"
names = ["rd_req_addr[0]"]
reason = "reads are 32-byte lines, so address bit 0 of a read request is always 0 (Interface, read requests); the port keeps the spine's address width"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "declared with the scan ports so that the tile's LEF and RTL agree; the tile's clock gates take scan_en as their test enable and its flops have no reset to bypass, so no cell reads it"

# Clock-domain crossings between the ring node (ring_clk) and job control
# (core_clk), as the engine's units description gives the handshake.
[[crossing]]
scheme = "synchroniser"
from = ["u_job_control.core_busy", "u_job_control.core_ready", "u_ring_node.start_req", "u_ring_node.ready_ack"]
reason = "handshake levels, each into a two-stage nma_sync of the other side"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.job_*", "u_ring_node.s0_addr_upper", "u_ring_node.s1_addr_upper"]
reason = "job registers, stable while busy; job control loads them with an enable that follows from the synchronized start_req"

[[crossing]]
scheme = "qualified"
from = ["u_job_control.result_*"]
reason = "result counts, held while core_busy is 0; the ring node loads them when the synchronized core_busy falls"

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
