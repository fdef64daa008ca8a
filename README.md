# Monreale-FEI

Monreale-FEI is the 64b/66b frame error injector of a network tester ASIC.
It takes the unscrambled 64b/66b blocks of eight 400G ports, eight 66-bit
blocks a word, and passes them to each port's PCS with chosen frames changed:
FCS bits flipped, a bad block type or control code, or the frame truncated
with a good or bad FCS. Each port's tile (`fei_tile`) is hardened once and
placed eight times in the top (`fei_top`), which holds eight 256x64 schedule
memories, the fetch arbiter and the head of a byte-wide register ring. The
target is ASAP7 at 1.0 GHz at the SS corner.

![placed strip, tiles grey, head orange, arbiter pink](runs/img/fei_top_place.png)

## Status

The RTL is frozen at commit `a8365b2`. From here on every RTL change needs a
reason from a report, a review or a failing test, and coverage runs in CI.
The tile outline that 52% utilization gives from the frozen tile's measured
cell area is 83.808 x 209.52 um (1:2.5), and the strip it gives is
851.04 x 223.56 um (specification, Floorplan).

The design is **not signed off**. The tile's figures come from the flow of
commit `2290fba` at the frozen outline (`runs/tile_route3.rst`): it has been
through every stage to GDS and through the whole `signoff` run, which ends
SIGNOFF OPEN with 25 checks passing and one open, slack, on hold at the
generator inputs (-3.4 ps at FF, 40 endpoints), listed in
`signoff/pending`. The top's figures below still come from its first pass
(flow of commit `9edc8f1`, `runs/top_route.rst`), whose detailed route was
stopped after four router iterations with 2,501 violations; its second pass
on the frozen tile is running. Every miss stands in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 100% of words | 100% | `signoff --only bench`, workload run |
| Latency, input pin to output pin | at most 12 cycles | 10 | `signoff --only bench`, workload run |
| Tile size | planned 28,000 cells | 55,423 final (48,948 placed logic) | `make tile-final` (`runs/tile_route3.rst`) |
| Top's own size | planned 10,000 cells | 15,896 final, 8,889 of them port buffers | `make top-final` (`runs/top_route.rst`) |
| Setup and hold, tile, both modes, SS and FF | no negative slack | setup +2.6 ps, hold -3.4 ps at FF (40 inputs) | whole `signoff` run (`runs/tile_route3.rst`) |
| Setup and hold, top | no negative slack | setup -78.3 ps (memory enables), hold -52.5 ps, output hold -77.1 ps (`scan_out`); flat: -78.3 ps setup, -34.1 ps hold on the generator inputs | whole `signoff` run of the top, `make flat-timing` (`runs/top_route.rst`) |
| Static IR drop, tile / top share | 0.4% / 2.0% (3% for both at 1.25 times full load) | tile 0.254% at 36.0 mW (`runs/tile_route3.rst`); top 1.49% on VSS (`runs/top_route.rst`) | whole `signoff` run of each level |
| Idle power | at most 18% of full load | tile 7.5% (2.71 of 36.00 mW); whole design open | `make measure-power` (tile runs of `runs/tile_route3.rst`) |
| Partial-load power | at most 30% of full load | tiles 26.3% (two loaded at 36.31 mW, six disabled at 0.51 mW); whole design open | `make measure-power` (tile runs of `runs/tile_route3.rst`) |
| Flops behind clock gates | at least 85% | tile 99.7% (`runs/tile_route3.rst`), top 86.8% (`runs/top_route.rst`) | `make measure-gating` |
| Schedule memory enables | none idle, at most 2% at full load | 0 idle, 0.066% of traffic cycles | `make measure-sched` (`runs/measure.rst`) |
| SLVT cells | at most 28% per level | tile 4.56% (`runs/tile_route3.rst`), top 10.41% (`runs/top_route.rst`) | `make measure-slvt` |
| Tile utilization | 52% | 51.9% (final, frozen outline) | `make measure-utilization` (`runs/tile_route3.rst`) |
| Top channels | at most 12 um | 10.368 um (final) | `make measure-channels` |
| Mutants caught, tile draw | 85% of 30, 70% of 20 control | 100%, 90% | whole `signoff` run of the tile (`runs/tile_route3.rst`) |
| Mutants caught, top draw | 85% of 30, 70% of 20 control | 90%, 100% (RTL before freeze) | `signoff --only mutants` (`runs/mutants.rst`) |
| Coverage of the RTL by the bench | 90% of lines and branches | tile 100%, 99.4% (`runs/tile_route3.rst`); top 100%, 99.1% (before freeze, `runs/mutants.rst`) | `signoff` coverage check |

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, the memory's simulation model, reset and scan simulations |
| `model/` | reference model and the generator of the directed cases |
| `tests/` | model and measurement self-tests and their cases |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD stage scripts |
| `scripts/` | CI, sign-off driver, simulations, flat timing and measurements |
| `signoff/` | sign-off configurations, limits and open items |
| `runs/` | run table and records |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`, which judges
the design. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Use

The test command, which CI runs on every landing:

    make ci

It runs the model's and the measurements' self-tests, the four-state reset
simulation, `signoff run --only lock,design,bench,mutants,coverage` at both
levels, the tile flow through placement with the floorplan check, and
`signoff run --early` on the placed tile and on the top's netlist.

`make signoff` builds both levels from a clean checkout to GDS (the tile
first, then its views, then the top), runs `signoff` on each, the reset and
scan shift simulations, flat timing and the measurements. It takes hours and
runs outside CI.

Other targets: `make tile-final` and `make top-final` (each level to GDS),
`make tile-views` (the tile's LEF and Liberty for the top, one corner a
session), `make check-tile` and `make check-top` (floorplan and scan
targets), `make reset-sim`, `make scan-sim`, `make flat-timing` and
`make measure` with its parts (`measure-slvt`, `measure-utilization`,
`measure-channels`, `measure-gating`, `measure-sched`, `measure-power`,
`measure-ir`). `BUILD=DIR` moves the build folder.
