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

The design is **not signed off**. `make signoff` has been run from a clean
checkout (`runs/clean_build.rst`). It builds the tile through every stage to
GDS and runs the tile's whole sign-off, but stops in the top's route stage
before detailed routing (hold -13.1 ps at FF on one scan shift path after
the global route's repair, under the stage's bound of -10 ps), so it gives
no top GDS yet.

Closed on the tile: routing (0 router violations), hold at every corner,
IR, clock slew and port skew, drc, lvs and every other check of its
sign-off but slack and electrical. Fixed in the flow and seen on a probe
top, not yet in a top built by `make signoff`: the gap between the top's
view-based and flat timing (design review R8; the tile's views had been
written on directly annotated extraction and read hold at the tiles' inputs
36 ps better than flat timing; written through a SPEF, the gap is under
8 ps) and the router violations at the memory abutments (the memories of a
column now stand 0.96 um apart; the probe top routed with 0 violations).
Open: the tile's setup at the generator inputs (-19.4 ps at SS, 17
endpoints) and the scan enable's slew at four of its lane clock gates
(0.355 ns against 0.32 ns); the top's clock balance against the tiles,
which no single stage can set while the top's register tree reads a mean
of 787 ps at SS on the tree stage's estimates and 885 ps on the global
route of the clean build, and 701 ps extracted on the probe top; and with
it the top's setup, hold, port skew and its route stage's bound.
Every miss stands in `signoff/pending`.

The tile's figures come from the clean build (tile stages of commit
`5dbe0d8`, `runs/clean_build.rst`). The top's whole sign-off figures still
come from the second pass (flow of `cde652c` on the earlier tile and its
uncorrected views, `runs/top_route2.rst`); the probe top's come from the flow
of `de1700f` on that earlier tile with corrected views
(`runs/clean_build.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 100% of words | 100% | `signoff --only bench`, workload run |
| Latency, input pin to output pin | at most 12 cycles | 10 | `signoff --only bench`, workload run |
| Tile size | planned 28,000 cells | 55,710 final (49,502 synthesized) | `make signoff`, clean build (`runs/clean_build.rst`) |
| Top's own size | planned 10,000 cells | 15,330 final, 8,889 of them port buffers | `make top-final` (`runs/top_route2.rst`) |
| Setup and hold, tile, both modes, SS and FF | no negative slack | setup -19.4 ps at SS (17 generator inputs), hold met (+2.7 ps at FF) | whole `signoff` run of the clean build (`runs/clean_build.rst`) |
| Setup and hold, top | no negative slack | second pass: setup -42.9 ps, hold met on the old views; flat: setup -42.9 ps, hold -33.6 ps into the tiles. Probe top on corrected views: flow setup -36.8 ps, hold -0.9 ps; flat setup -24.7 ps, hold -8.6 ps | whole `signoff` run of the top, `make flat-timing` (`runs/top_route2.rst`, `runs/clean_build.rst`) |
| Static IR drop, tile / top share | 0.4% / 2.0% (3% for both at 1.25 times full load) | tile 0.257% (clean build; 0.254% before), top 1.573%; both at 1.25 times full load 2.284% (earlier tile) | whole `signoff` run of each level, `make measure-ir` (`runs/clean_build.rst`, `runs/tile_route3.rst`, `runs/top_route2.rst`) |
| Idle power | at most 18% of full load | 7.7% whole design (tiles 7.5%), memories' own power not included | `make measure-power` (`runs/top_route2.rst`) |
| Partial-load power | at most 30% of full load | 26.5% whole design (tiles 26.3%), memories' own power not included | `make measure-power` (`runs/top_route2.rst`) |
| Flops behind clock gates | at least 85% | tile 99.7%, top 86.8% | `make measure-gating` (tile: `runs/clean_build.rst`; top: `runs/top_route2.rst`) |
| Schedule memory enables | none idle, at most 2% at full load | 0 idle, 0.066% of traffic cycles | `make measure-sched` (`runs/measure.rst`) |
| SLVT cells | at most 28% per level | tile 4.54%, top 2.38% | `make measure-slvt` (tile: `runs/clean_build.rst`; top: `runs/top_route2.rst`) |
| Tile utilization | 52% | 52.1% (final, frozen outline) | `make measure-utilization` (`runs/clean_build.rst`) |
| Top channels | at most 12 um | 10.368 um | `make measure-channels` (`runs/top_route2.rst`) |
| Mutants caught, tile draw | 85% of 30, 70% of 20 control | 100%, 90% | whole `signoff` run of the clean build's tile (`runs/clean_build.rst`) |
| Mutants caught, top draw | 85% of 30, 70% of 20 control | 90%, 100% (three survivors listed) | whole `signoff` run of the top (`runs/top_route2.rst`, `runs/mutants.rst`) |
| Coverage of the RTL by the bench | 90% of lines and branches | tile 100%, 99.4%; top 100%, 99.3% | `signoff` coverage check of each whole run (`runs/clean_build.rst`, `runs/top_route2.rst`) |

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
