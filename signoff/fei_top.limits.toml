# Monreale-FEI top: the specification's limits for the strip with its
# eight tiles, eight schedule memories and the ring head.
# Planned size of the top's own logic is 10,000 cells; sign-off allows 1.5
# times the planned size.
kind = "block"
kit = "asap7"
cells = 10000

# Core clock 1.0 GHz at SS; ring clock 100 MHz, asynchronous to the core.
# Scan shift runs every clock at 100 MHz.
# Setup uncertainty 30 ps, hold uncertainty 10 ps, in both modes.
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# I/O budgets in the functional mode: ring ports 5 ns on the ring clock,
# 450 ps of input delay from the generator, 400 ps of output delay to the PCS.
# Other ports (gen ready, scan outputs) are held to the core-clock budgets.
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["gen*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["pcs*"]
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]

# Scan shift at 100 MHz: half the period each way at every port.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Neighbouring arrays drive and load every port alike.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Static IR drop: 3% per rail at 1.25 times full-load power is 2.4% at the
# full-load workload; the top's share is 2.0% and the tile's 0.4%.
[limits]
ir_drop_pct = 2.0

# The top routes signals on M1 to M7; M8 and M9 carry power from the bumps.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# One word per cycle per port with no stalls, measured by the workload run
# of the testbench (output words per input word, in percent).
[[goal]]
figure = "bench_throughput_pct"
min = 100

# Latency from input pin to output pin, in core clock cycles.
[[goal]]
figure = "bench_latency_cycles"
max = 12

# Outline at RTL freeze: eight frozen tiles at a 94.176 um pitch with the
# head at the west end give a strip of 851.04 x 223.56 um.
[[goal]]
figure = "die_area_um2"
max = 190260
