# Monreale-FEI

Monreale-FEI is the 64b/66b frame error injector of a network tester ASIC.
It takes the unscrambled 64b/66b blocks of eight 400G ports, eight 66-bit
blocks a word, and passes them to each port's PCS with chosen frames changed:
FCS bits flipped, a bad block type or control code, or the frame truncated
with a good or bad FCS. Each port's tile (`fei_tile`) is hardened once and
placed eight times in the top (`fei_top`), which holds eight 256x64 schedule
memories, the fetch arbiter and the head of a byte-wide register ring. The
target is ASAP7 at 1.0 GHz at the SS corner.

![routed strip, build at 0617e58, one colour a metal layer](runs/img/fei_top_route_0617e58.png)

## Status

The figures below come from the build at commit `0617e58` (run record *Core
reset fix of the ring head*): one `make signoff NUM_THREADS=11 SIDE_JOBS=4
SIGNOFF_RECORD=1` on a checkout with no local change, in a build folder that
started empty this session (the tile's stages had run in it just before,
from the same tile inputs). It carries the ring head's core reset fix, the
reset path check and the setup and hold checks at both corners of flat
timing. The tile's inputs are those of the clean build at `f22bae5`, and its
sign-off figures equal that build's. CI (`.ci/run` in a fresh clone with an
empty HOME) passes at `d842718`: 9 passed.

`signoff` gives **SIGNOFF PASS fei_tile** and **SIGNOFF PASS fei_top**, and
flat timing across both levels passes setup and hold at SS and FF in both
modes (setup +14.8 ps, hold +2.2 ps at worst). The reset path check of flat
timing holds each reset pin's path through the other domain's synchronizer
to the ring queues under one core period (latest 850.1 ps at SS, against
1,000 ps). The reset and scan shift simulations, the views, the pin order
check and every measurement but the tile's utilization pass. The schedule
enable measurement and the power split passed on this build once their
simulation had a working model of the synchronizers' flop (commit
`d842718`).

`signoff run --release` on this build gives SIGNOFF PASS fei_tile (28
passed) and SIGNOFF PASS fei_top (30 passed).

The design is therefore not signed off as a whole. Open, in
`signoff/pending`: the tile's utilization (53.0% against 52%), after three
attempts that did not close it (run record *Tile utilization: three
attempts*). Weaknesses still listed: three surviving mutants that a
side-by-side simulation found to change no port (tile 103, top 3 and 5).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 100% of words | 100% | `signoff` bench, build `0617e58` |
| Latency, input pin to output pin | at most 12 cycles | 11 | `signoff` bench, `0617e58` |
| Tile size | planned 50,000 cells, 1.5 times at sign-off | 50,309 synthesized (46,714 buffers and ties aside, as `signoff` counts), 56,348 placed | `make signoff` at `0617e58` |
| Top's own size | planned 10,000 cells, 1.5 times at sign-off | 4,100 as `signoff` counts (buffers and ties aside), 26,585 in the final netlist with port, clock and hold buffers | `make signoff` at `0617e58` |
| Setup and hold, tile, both modes, SS and FF | no negative slack | setup +14.5 ps at SS, hold +2.2 ps at FF, SIGNOFF PASS | `signoff` of the tile, `0617e58` |
| Setup and hold, top, both modes, SS and FF | no negative slack | on the tiles' views: setup +14.9 ps at SS, hold +12.1 ps at SS and +3.7 ps at FF, SIGNOFF PASS | `signoff` of the top, `0617e58` |
| Setup and hold, flat across both levels | no negative slack | func: setup +14.8 ps at SS and +284.8 ps at FF, hold +9.4 ps at SS and +2.2 ps at FF; shift: setup +424.3 ps at SS and +717.9 ps at FF, hold +9.4 ps at SS and +2.2 ps at FF | `make flat-timing`, `0617e58` |
| Reset pin to the other domain's queue registers | under one core period | func: 850.1 ps at SS, 407.1 ps at FF (1,000 ps); shift: 807.5 ps at SS, 397.7 ps at FF (10,000 ps) | `make flat-timing`, `0617e58` |
| Port skew | at most 50 ps | tile 47.6 ps, top 26.3 ps at SS | `signoff`, `0617e58` |
| Static IR drop, tile / top share | 0.4% / 2.0% (3% for both at 1.25 times full load) | tile 0.264%, top 0.954% on VSS (0.892% VDD); sum 1.524% at 1.25 times full load | `signoff` and `make measure-ir`, `0617e58` |
| Idle power | at most 18% of full load | 11.1% whole design | `make measure-power`, `0617e58` |
| Partial-load power | at most 30% of full load | 26.5% whole design | `make measure-power`, `0617e58` |
| Flops behind clock gates | at least 85% | tile 99.7%, top 86.0% | `make measure-gating`, `0617e58` |
| Schedule memory enables | none idle, at most 2% at full load | 0 idle, 0.066% | `make measure-sched` at `d842718` on the build at `0617e58` |
| SLVT cells | at most 28% per level | tile 4.01%, top 1.33% | `make measure-slvt`, `0617e58` |
| Tile utilization | 52% | **53.0%** | `make measure-utilization`, `0617e58` |
| Top channels | at most 12 um | 10.368 um | `make measure-channels`, `0617e58` |
| Mutants caught | 85% of 30, 70% of 20 control | tile 100% and 95% with its own bench (90% by the top's bench alone, which binds at a release), top 93% and 100% | `signoff` at `0617e58` |
| Coverage of the RTL by the bench | 90% of lines and branches | tile 100% and 100% with its own bench (99.4% of branches by the top's bench alone), top 100% and 99.3% | `signoff` at `0617e58` |

## Release

The release candidate is the build at `0617e58` described above.
`signoff run --release` on it gives SIGNOFF PASS fei_tile (28 passed) and
SIGNOFF PASS fei_top (30 passed). At a release only each level's own bench counts, so the tile's
control mutants are 18 of 20 there (survivors 103 and 108) and the top's
ring reset sweep is left out. The design is not released as a whole while
the tile's utilization stays open. Tag `v1.0` marks the earlier release
build, at `9a2b601` (run record *Release build at 9a2b601*). The hand-off
views are build products of `make views` and are not committed.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, the tile's own bench, the core reset sweep of the ring head, models of the memory and of the synchronizers' flop, reset and scan simulations |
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

It runs the self-tests of the model, the measurements, the views' min-delay
arcs and the line end check, the four-state reset simulation,
`signoff run --only lock,design,bench,mutants,coverage` at both levels, the tile flow through placement with the floorplan check,
`signoff run --early` on the placed tile and on the top's netlist, and the
top's flow through its pins stage with the shape width check on both levels'
pins.

`make signoff` builds both levels from a clean checkout to GDS (the tile
first, then its views, then the top), runs `signoff` on each, the reset and
scan shift simulations, flat timing, the hand-off views, the pin order check,
the shape width and line end checks and the measurements. It takes hours and runs outside CI. With
`SIGNOFF_RECORD=1` both sign-off runs write their figures to
`runs/signoff.csv` (`signoff run --record`), for a build whose figures are
committed as the record.

`make pictures` draws both final GDS into `build/pictures`.

Other targets: `make tile-final` and `make top-final` (each level to GDS),
`make tile-views` (the tile's LEF and Liberty for the top, one corner a
session), `make check-tile` and `make check-top` (floorplan and scan
targets), `make reset-sim`, `make scan-sim`, `make flat-timing` (both levels linked
flat, setup and hold in both modes at SS and FF, and the reset path check), `make insertion` (the clock insertion delays
of the integration notes, per corner) and
`make measure` with its parts (`measure-slvt`, `measure-utilization`,
`measure-channels`, `measure-gating`, `measure-sched`, `measure-power`,
`measure-power-split`, `measure-ir`), `make views` (GDS, LEF, Liberty at SS,
TT and FF, netlist, SPEF and SDCs of both levels, into `build/views`) and
`make pin-order` and `make pin-order-check` (the top's pin order for the
neighbouring arrays, compared with `handoff/pins`), `make check-widths` (every
port pin, and every supply shape on M4 to M7, at a width of its layer's table
in the technology LEF) and `make check-line-ends` (the gaps at short edges on
M2 and M3, against the design rule manual's spacing by edge length). The last
two read the whole die: `signoff` runs the flow's KLayout deck on a share of
the die's 10 um windows only, and that deck passes a short edge that faces a
long one or another short one at any gap. `BUILD=DIR` moves the
build folder.
