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

The design is **not signed off**. Both levels have been through every
stage to GDS at the frozen outline and through the whole `signoff` run,
built with the make stages that `make signoff` runs (`make tile-views`,
then `make top-final`) in one build folder; `make signoff` itself has not
been run from a clean checkout on this flow. The tile's figures come from
the flow of commit `2290fba` (`runs/tile_route3.rst`): SIGNOFF OPEN, 25
checks passing and slack open on hold at the generator inputs (-3.4 ps at
FF, 40 endpoints). The top's come from the flow of commit `cde652c` on that
tile (`runs/top_route2.rst`): setup misses by 42.9 ps on one memory
write-data path, port skew at the top's 12 port registers is up to
100.8 ps, 12 router violations are left after a bounded detailed route, and flat timing
across the hierarchy finds hold misses into the tiles (-33.6 ps) that the
view-based sign-off does not see. A rerun of the checks that failed, with
the pending rows brought up to date, leaves slack, clocks and routing open
and nothing failing. Every miss stands in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 100% of words | 100% | `signoff --only bench`, workload run |
| Latency, input pin to output pin | at most 12 cycles | 10 | `signoff --only bench`, workload run |
| Tile size | planned 28,000 cells | 55,423 final (48,948 placed logic) | `make tile-final` (`runs/tile_route3.rst`) |
| Top's own size | planned 10,000 cells | 15,330 final, 8,889 of them port buffers | `make top-final` (`runs/top_route2.rst`) |
| Setup and hold, tile, both modes, SS and FF | no negative slack | setup +2.6 ps, hold -3.4 ps at FF (40 inputs) | whole `signoff` run (`runs/tile_route3.rst`) |
| Setup and hold, top | no negative slack | setup -42.9 ps (one memory write-data path, 15 endpoints), hold met; flat: setup -42.9 ps, hold -33.6 ps into the tiles | whole `signoff` run of the top, `make flat-timing` (`runs/top_route2.rst`) |
| Static IR drop, tile / top share | 0.4% / 2.0% (3% for both at 1.25 times full load) | tile 0.254%, top 1.573%; both at 1.25 times full load 2.284% | whole `signoff` run of each level, `make measure-ir` (`runs/tile_route3.rst`, `runs/top_route2.rst`) |
| Idle power | at most 18% of full load | 7.7% whole design (tiles 7.5%), memories' own power not included | `make measure-power` (`runs/top_route2.rst`) |
| Partial-load power | at most 30% of full load | 26.5% whole design (tiles 26.3%), memories' own power not included | `make measure-power` (`runs/top_route2.rst`) |
| Flops behind clock gates | at least 85% | tile 99.7%, top 86.8% | `make measure-gating` (`runs/tile_route3.rst`, `runs/top_route2.rst`) |
| Schedule memory enables | none idle, at most 2% at full load | 0 idle, 0.066% of traffic cycles | `make measure-sched` (`runs/measure.rst`) |
| SLVT cells | at most 28% per level | tile 4.56%, top 2.38% | `make measure-slvt` (`runs/tile_route3.rst`, `runs/top_route2.rst`) |
| Tile utilization | 52% | 51.9% (final, frozen outline) | `make measure-utilization` (`runs/tile_route3.rst`) |
| Top channels | at most 12 um | 10.368 um | `make measure-channels` (`runs/top_route2.rst`) |
| Mutants caught, tile draw | 85% of 30, 70% of 20 control | 100%, 90% | whole `signoff` run of the tile (`runs/tile_route3.rst`) |
| Mutants caught, top draw | 85% of 30, 70% of 20 control | 90%, 100% (three survivors listed) | whole `signoff` run of the top (`runs/top_route2.rst`, `runs/mutants.rst`) |
| Coverage of the RTL by the bench | 90% of lines and branches | tile 100%, 99.4%; top 100%, 99.3% | `signoff` coverage check of each whole run (`runs/tile_route3.rst`, `runs/top_route2.rst`) |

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
