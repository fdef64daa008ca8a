# Monreale-FEI tile: the specification's limits for one port's tile.
# The first estimate was 28,000 cells. With the fewest rules allowed (two),
# the frozen RTL synthesizes to 49,502 cells, set by the data path, so the
# planned size is 50,000; sign-off allows 1.5 times the planned size.
kind = "block"
kit = "asap7"
cells = 50000

# Core clock 1.0 GHz at SS in the functional mode; scan shift at 100 MHz.
# Setup uncertainty 30 ps, hold uncertainty 10 ps, in both modes.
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

# Static IR drop: 3% per rail at 1.25 times full-load power is 2.4% at the
# full-load workload; the tile's share is 0.4% and the top's 2.0%.
[limits]
ir_drop_pct = 0.4

# Tiles route on M1 to M6; the top's M7 to M9 pass over them.
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline at RTL freeze: 52% utilization of the frozen tile's cell area
# gives 83.808 x 209.52 um (1:2.5).
[[goal]]
figure = "die_area_um2"
min = 17550
max = 17560
