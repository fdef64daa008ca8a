# Monreale-FEI

Monreale-FEI is the 64b/66b frame error injector of a network tester ASIC.
It takes the unscrambled 64b/66b blocks of eight 400G ports, eight 66-bit
blocks a word, and passes them to each port's PCS with chosen frames changed:
FCS bits flipped, a bad block type or control code, or the frame truncated
with a good or bad FCS. Each port's tile (`fei_tile`) is hardened once and
placed eight times in the top (`fei_top`), which holds eight 256x64 schedule
memories, the fetch arbiter and the head of a byte-wide register ring. The
target is ASAP7 at 1.0 GHz at the SS corner.

![routed strip, build at f780225, one colour a metal layer](runs/img/fei_top_route.png)

## Status

The figures below come from the build at commit `f780225` (run record
*Min-delay arcs in the timing views*): one `make signoff NUM_THREADS=11
SIDE_JOBS=4 SIGNOFF_RECORD=1` in the build folder of the release build. Its
tile stages, whose inputs are unchanged since `9a2b601`, were taken from the
release build by their content stamps, and the top was built again on the
tile's new views. It is not a build from a clean checkout, and
`signoff run --release` was not run on it.

`signoff` gives **SIGNOFF PASS fei_tile** and **SIGNOFF PASS fei_top**, and
flat timing across both levels now passes in both modes at SS and FF (setup
+14.8 ps, hold +0.5 ps). The flat hold miss of the release build (-6.2 ps at
FF out of the tiles' `pcs_data` registers) is closed at its cause: the tile's
timing model gave each output one arc from max analysis, and the views now
give each clocked output a second, min-delay arc. The reset and scan shift
simulations, the views, the pin order check and every measurement but the
tile's utilization pass.

Open, in `signoff/pending`: the tile's utilization (53.0% against 52%),
after three attempts that did not close it (run record *Tile utilization:
three attempts*). Weaknesses still listed: the top's worst hold is +0.5 ps
(a scratch register of the head), and the mutants that survive (run record
*Mutants and coverage*).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 100% of words | 100% | `signoff` bench, build `f780225` |
| Latency, input pin to output pin | at most 12 cycles | 11 | `signoff` bench, `f780225` |
| Tile size | planned 50,000 cells, 1.5 times at sign-off | 50,309 synthesized (46,714 buffers and ties aside, as `signoff` counts), 56,348 placed | `make signoff` at `f780225` (tile of `9a2b601`) |
| Top's own size | planned 10,000 cells, 1.5 times at sign-off | 4,086 as `signoff` counts (buffers and ties aside), 26,815 placed with port, clock and hold buffers | `make signoff` at `f780225` |
| Setup and hold, tile, both modes, SS and FF | no negative slack | setup +14.5 ps at SS, hold +2.2 ps at FF, SIGNOFF PASS | `signoff` of the tile, `f780225` |
| Setup and hold, top, both modes, SS and FF | no negative slack | on the tiles' views: setup +18.8 ps at SS, hold +0.48 ps at FF, SIGNOFF PASS; flat: setup +14.8 ps at SS (func), +325.3 ps (shift), hold +0.5 ps at FF in both modes | `signoff` of the top and `make flat-timing`, `f780225` |
| Port skew | at most 50 ps | tile 47.6 ps, top 30.0 ps at SS | `signoff`, `f780225` |
| Static IR drop, tile / top share | 0.4% / 2.0% (3% for both at 1.25 times full load) | tile 0.264%, top 1.234% on VSS (0.908% VDD); sum 1.873% at 1.25 times full load | `signoff` and `make measure-ir`, `f780225` |
| Idle power | at most 18% of full load | 11.1% whole design | `make measure-power`, `f780225` |
| Partial-load power | at most 30% of full load | 26.4% whole design | `make measure-power`, `f780225` |
| Flops behind clock gates | at least 85% | tile 99.7%, top 86.0% | `make measure-gating`, `f780225` |
| Schedule memory enables | none idle, at most 2% at full load | 0 idle, 0.066% | `make measure-sched`, `f780225` |
| SLVT cells | at most 28% per level | tile 4.01%, top 1.50% | `make measure-slvt`, `f780225` |
| Tile utilization | 52% | **53.0%** | `make measure-utilization`, `f780225` |
| Top channels | at most 12 um | 10.368 um | `make measure-channels`, `f780225` |
| Mutants caught | 85% of 30, 70% of 20 control | tile 100% and 90%, top 90% and 100% (survivors in run record *Mutants and coverage*) | `signoff`, `f780225` |
| Coverage of the RTL by the bench | 90% of lines and branches | tile 100% and 99.4%, top 100% and 99.3% | `signoff`, `f780225` |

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
