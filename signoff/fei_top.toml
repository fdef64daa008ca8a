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

[power]
workload = "test=$workload"
