include = "signoff/fei_top.limits.toml"
design = "designs/fei_top.json"
patience = 6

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after synthesis"

[power]
workload = "test=workload"
