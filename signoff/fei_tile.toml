include = "signoff/fei_tile.limits.toml"
design = "designs/fei_tile.json"
patience = 4

[files]
synth = "build/fei_tile/synth.v"
odb = "build/fei_tile/final.odb"
gds = "build/fei_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fei_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fei_tile.shift.sdc"]

# scan flops and chains come from the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after synthesis"

[power]
workload = "test=workload"
