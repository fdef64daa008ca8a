# Monreale-FEI

Monreale-FEI is the 64b/66b frame error injector of a network tester ASIC.
It takes the unscrambled 64b/66b blocks of eight 400G ports, eight 66-bit
blocks a word, and passes them to each port's PCS with chosen frames changed:
FCS bits flipped, a bad block type or control code, or the frame truncated
with a good or bad FCS. Each port's tile (`fei_tile`) is hardened once and
placed eight times in the top (`fei_top`), which holds eight 256x64 schedule
memories, the fetch arbiter and the head of a byte-wide register ring. The
target is ASAP7 at 1.0 GHz at the SS corner.

![routed strip, clean build at f22bae5, one colour a metal layer](runs/img/fei_top_route.png)

## Status

The figures below come from the clean build at commit `f22bae5` (run record
*Clean build at f22bae5*): one `make signoff NUM_THREADS=11 SIDE_JOBS=4
SIGNOFF_RECORD=1` in a fresh clone whose build folder started empty. Its
reports and netlists are byte for byte those of the earlier build at
`f780225`. `signoff run --release` on that build at `8731136` (same flow
inputs) gives SIGNOFF PASS at both levels. The commits after
`f22bae5` add tests, documents and the tile bench's entry in the tile's
sign-off configuration, and change no input of the flow; the
mutant and coverage figures below come from `signoff run --only
bench,coverage,mutants` on those commits (run record *Mutants and
coverage*).

`signoff` gives **SIGNOFF PASS fei_tile** and **SIGNOFF PASS fei_top**, and
flat timing across both levels passes in both modes at SS and FF (setup
+14.8 ps, hold +0.5 ps). The reset and scan shift simulations, the views,
the pin order check and every measurement but the tile's utilization pass.

The design is therefore not signed off as a whole. Open, in
`signoff/pending`: the tile's utilization (53.0% against 52%), after three
attempts that did not close it (run record *Tile utilization: three
attempts*). Weaknesses still listed: the top's worst hold is +0.5 ps (a
scratch register of the head), and three surviving mutants that a
side-by-side simulation found to change no port (tile 103, top 3 and 5).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 100% of words | 100% | `signoff` bench, build `f22bae5` |
| Latency, input pin to output pin | at most 12 cycles | 11 | `signoff` bench, `f22bae5` |
| Tile size | planned 50,000 cells, 1.5 times at sign-off | 50,309 synthesized (46,714 buffers and ties aside, as `signoff` counts), 56,348 placed | `make signoff` at `f22bae5` |
| Top's own size | planned 10,000 cells, 1.5 times at sign-off | 4,086 as `signoff` counts (buffers and ties aside), 26,815 placed with port, clock and hold buffers | `make signoff` at `f22bae5` |
| Setup and hold, tile, both modes, SS and FF | no negative slack | setup +14.5 ps at SS, hold +2.2 ps at FF, SIGNOFF PASS | `signoff` of the tile, `f22bae5` |
| Setup and hold, top, both modes, SS and FF | no negative slack | on the tiles' views: setup +18.8 ps at SS, hold +0.48 ps at FF, SIGNOFF PASS; flat: setup +14.8 ps at SS (func), +325.3 ps (shift), hold +0.5 ps at FF in both modes | `signoff` of the top and `make flat-timing`, `f22bae5` |
| Port skew | at most 50 ps | tile 47.6 ps, top 30.0 ps at SS | `signoff`, `f22bae5` |
| Static IR drop, tile / top share | 0.4% / 2.0% (3% for both at 1.25 times full load) | tile 0.264%, top 1.234% on VSS (0.908% VDD); sum 1.873% at 1.25 times full load | `signoff` and `make measure-ir`, `f22bae5` |
| Idle power | at most 18% of full load | 11.1% whole design | `make measure-power`, `f22bae5` |
| Partial-load power | at most 30% of full load | 26.4% whole design | `make measure-power`, `f22bae5` |
| Flops behind clock gates | at least 85% | tile 99.7%, top 86.0% | `make measure-gating`, `f22bae5` |
| Schedule memory enables | none idle, at most 2% at full load | 0 idle, 0.066% | `make measure-sched`, `f22bae5` |
| SLVT cells | at most 28% per level | tile 4.01%, top 1.50% | `make measure-slvt`, `f22bae5` |
| Tile utilization | 52% | **53.0%** | `make measure-utilization`, `f22bae5` |
| Top channels | at most 12 um | 10.368 um | `make measure-channels`, `f22bae5` |
| Mutants caught | 85% of 30, 70% of 20 control | tile 100% and 95% with its own bench (90% by the top's bench alone, which binds at a release), top 93% and 100% | `signoff --only mutants` at `10a8254` (tile) and `5f9e406` (top) |
| Coverage of the RTL by the bench | 90% of lines and branches | tile 100% and 100% with its own bench (99.4% of branches by the top's bench alone), top 100% and 99.3% | `signoff --only coverage` at `10a8254` and `5f9e406` |

## Release 1.0

Tag `v1.0` marks the commit that records the release build, one
`make signoff` from a clean checkout at `9a2b601` (run record *Release build
at 9a2b601*). Signed off there by `signoff`: each level alone, with the tiles
timed on their views at the top, also with `--release`. Not signed off
there: the design flat across both levels (hold -6.2 ps at FF out of the
tiles, closed since in the build at `f780225`) and the tile's utilization
target (53.0%). The hand-off views are build products of `make views` and
are not committed.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, the tile's own bench, the memory's simulation model, reset and scan simulations |
| `model/` | reference model and the generator of the directed cases |
| `tests/` | self-tests of the model, the measurements and the views' arcs, and their cases |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD stage scripts |
| `scripts/` | CI, sign-off driver, simulations, flat timing and measurements |
| `signoff/` | sign-off configurations, limits and open items |
| `runs/` | run table and records |
| `handoff/` | the top's pin order for the generator and PCS arrays, generated |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`, which judges
the design. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Use

The test command, which CI runs on every landing:

    make ci

It runs the self-tests of the model, the measurements and the views' min-delay
arcs, the four-state reset simulation,
`signoff run --only lock,design,bench,mutants,coverage` at both levels, the tile flow through placement with the floorplan check, and
`signoff run --early` on the placed tile and on the top's netlist.

`make signoff` builds both levels from a clean checkout to GDS (the tile
first, then its views, then the top), runs `signoff` on each, the reset and
scan shift simulations, flat timing, the hand-off views, the pin order check
and the measurements. It takes hours and runs outside CI. With
`SIGNOFF_RECORD=1` both sign-off runs write their figures to
`runs/signoff.csv` (`signoff run --record`), for a build whose figures are
committed as the record.

`make pictures` draws both final GDS into `build/pictures`.

Other targets: `make tile-final` and `make top-final` (each level to GDS),
`make tile-views` (the tile's LEF and Liberty for the top, one corner a
session), `make check-tile` and `make check-top` (floorplan and scan
targets), `make reset-sim`, `make scan-sim`, `make flat-timing` (both levels linked
flat, both modes at SS and FF), `make insertion` (the clock insertion delays
of the integration notes, per corner) and
`make measure` with its parts (`measure-slvt`, `measure-utilization`,
`measure-channels`, `measure-gating`, `measure-sched`, `measure-power`,
`measure-power-split`, `measure-ir`), `make views` (GDS, LEF, Liberty at SS,
TT and FF, netlist, SPEF and SDCs of both levels, into `build/views`) and
`make pin-order` and `make pin-order-check` (the top's pin order for the
neighbouring arrays, compared with `handoff/pins`). `BUILD=DIR` moves the
build folder.
