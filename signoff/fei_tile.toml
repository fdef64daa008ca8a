include = "signoff/fei_tile.limits.toml"
design = "designs/fei_tile.json"
patience = 4

# the power script runs the idle and partial-load workloads as variants
[vars]
workload = "workload"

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

# the request chain carries a three-bit slot field, and with two rules a
# tile's own slot number is 0 or 1
[[allow]]
what = "constant_output"
names = ["req_out_slot[1]", "req_out_slot[2]"]
reason = "the two upper bits of the tile's own slot field are zero with two rules"

# the tile's ring, reset chain and schedule ports on their own, which the
# top's bench sees only through the other tiles
[[extra_bench]]
top = "fei_tile_tb"
files = ["tb/fei_tile_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[power]
workload = "test=$workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# port budgets of the tile, derived from the top's in the specification
[[timing.port]]
name = ["gen_data*", "gen_valid", "scan_in*"]
modes = ["func"]
input_ns = [0.04, 0.7]

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["gen_ready", "pcs_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["rst_in", "ring_fwd_in_*", "ring_ret_in_*", "sched_in_*", "req_in_*"]
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["rst_out", "ring_fwd_out_*", "ring_ret_out_*", "sched_out_*", "req_out_*"]
modes = ["func"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["gen_data*", "gen_valid", "scan_in*"]
modes = ["shift"]
input_ns = [0.04, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
