include = "signoff/fei_top.limits.toml"
design = "designs/fei_top.json"
patience = 6

# the power script runs the idle and partial-load workloads as variants
[vars]
workload = "workload"

[files]
synth = "build/fei_top/synth.v"
odb = "build/fei_top/final.odb"
gds = "build/fei_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fei_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fei_top.shift.sdc"]

# the project's own model: the platform's ORs a write into the array
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# the hardened tile, with views written from its own database one corner a
# session
[[macro]]
name = "fei_tile"
lef = "build/fei_tile/views/fei_tile.lef"
gds = "build/fei_tile/final.gds"
lib = { slow = "build/fei_tile/views/fei_tile_ss.lib", typical = "build/fei_tile/views/fei_tile_tt.lib", fast = "build/fei_tile/views/fei_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after synthesis"

# a core reset swept across a response's arrival at the ring side, and bytes
# without a sop after a ring reset that cut a request short
[[extra_bench]]
top = "fei_ring_reset_tb"
files = ["tb/fei_ring_reset_tb.sv"]
plusargs = ["+ring_phase_ps=3700", "+ring_phase_ps=8130", "+ring_phase_ps=3700 +stray"]

[power]
workload = "test=$workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# crossings of the ring head between ring_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_head.u_inbound.crossing[*].read_pointer.d_reg", "u_head.u_inbound.crossing[*].write_pointer.d_reg", "u_head.u_outbound.crossing[*].read_pointer.d_reg", "u_head.u_outbound.crossing[*].write_pointer.d_reg"]
reason = "Gray-coded pointers of the two ring FIFOs, each bit through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_head.u_inbound.entries[*]_reg"]
reason = "inbound FIFO words written on ring_clk, read on core_clk only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_head.u_outbound.entries[*]_reg"]
reason = "outbound FIFO words written on core_clk, read on ring_clk only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_at_core.first_stage", "u_ring_reset_at_core.second_stage"]
reason = "the ring reset, released into the core domain through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_at_ring.first_stage", "u_core_reset_at_ring.second_stage"]
reason = "the core reset, released into the ring domain through its own synchronizer"

# a tile's own slot number is 0 or 1, so the two upper bits of the slot field
# that it sends are tied low inside the tile and its view gives them as
# constants, which read as unclocked outputs
[[crossing]]
scheme = "static"
from = ["u_tile*.req_out_slot[1]", "u_tile*.req_out_slot[2]"]
reason = "bits 1 and 2 of each tile's own slot field are constant zero"
