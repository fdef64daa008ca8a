# Monreale-FEI

Monreale-FEI is the 64b/66b frame error injector of a network tester ASIC.
It takes the unscrambled 64b/66b blocks of eight 400G ports, eight 66-bit
blocks a word, and passes them to each port's PCS with chosen frames changed:
FCS bits flipped, a bad block type or control code, or the frame truncated
with a good or bad FCS. Each port's tile (`fei_tile`) is hardened once and
placed eight times in the top (`fei_top`), which holds eight 256x64 schedule
memories, the fetch arbiter and the head of a byte-wide register ring. The
target is ASAP7 at 1.0 GHz at the SS corner.

![routed strip, release build at 9a2b601, one colour a metal layer](runs/img/fei_top_route.png)

## Status

The release build is one `make signoff` from a clean checkout of commit
`9a2b601` (run record *Release build at 9a2b601*). `signoff` gives
**SIGNOFF PASS fei_tile** and **SIGNOFF PASS fei_top**, and `signoff run
--release` gives SIGNOFF PASS at both levels too. The reset and scan shift
simulations, the views, the pin order check and every measurement but the
tile's utilization pass.

The design as a whole is **not signed off**: flat timing across both levels
misses hold by 6.2 ps at FF, in both modes, on 251 paths from the tiles'
`pcs_data` registers to the top's `pcs{k}_data` outputs. The tile's timing
model gives each output one arc at its slow path's delay, so the top's own
sign-off reads hold out of the tiles about 18 ps too well. Flat setup now
passes (+14.8 ps at SS), closed at its cause in this build: the tile's views
carry the tile's derates and input slew on their input arcs.

Open, each in `signoff/pending`: flat hold (above) and the tile's
utilization (53.0% against 52%).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 100% of words | 100% | `signoff` bench, release build `9a2b601` |
| Latency, input pin to output pin | at most 12 cycles | 11 | `signoff` bench, `9a2b601` |
| Tile size | planned 50,000 cells, 1.5 times at sign-off | 50,309 synthesized (46,714 buffers and ties aside, as `signoff` counts), 56,348 placed | `make signoff` at `9a2b601` |
| Top's own size | planned 10,000 cells, 1.5 times at sign-off | 4,086 as `signoff` counts (buffers and ties aside), 19,894 placed with port, clock and hold buffers | `make signoff` at `9a2b601` |
| Setup and hold, tile, both modes, SS and FF | no negative slack | setup +14.5 ps at SS, hold +2.2 ps at FF, SIGNOFF PASS | `signoff` of the tile, `9a2b601` |
| Setup and hold, top, both modes, SS and FF | no negative slack | on the tiles' views: setup +35.1 ps at SS, hold +0.08 ps at FF, SIGNOFF PASS; flat: setup +14.8 ps at SS (func), +309.2 ps (shift), **hold -6.2 ps at FF in both modes (251 paths)** | `signoff` of the top and `make flat-timing`, `9a2b601` |
| Port skew | at most 50 ps | tile 47.6 ps, top 30.5 ps at SS | `signoff`, `9a2b601` |
| Static IR drop, tile / top share | 0.4% / 2.0% (3% for both at 1.25 times full load) | tile 0.264%, top 1.246% on VSS (0.918% VDD); sum 1.888% at 1.25 times full load | `signoff` and `make measure-ir`, `9a2b601` |
| Idle power | at most 18% of full load | 11.1% whole design | `make measure-power`, `9a2b601` |
| Partial-load power | at most 30% of full load | 26.5% whole design | `make measure-power`, `9a2b601` |
| Flops behind clock gates | at least 85% | tile 99.7%, top 86.0% | `make measure-gating`, `9a2b601` |
| Schedule memory enables | none idle, at most 2% at full load | 0 idle, 0.066% | `make measure-sched`, `9a2b601` |
| SLVT cells | at most 28% per level | tile 4.01%, top 1.92% | `make measure-slvt`, `9a2b601` |
| Tile utilization | 52% | **53.0%** | `make measure-utilization`, `9a2b601` |
| Top channels | at most 12 um | 10.368 um | `make measure-channels`, `9a2b601` |
| Mutants caught | 85% of 30, 70% of 20 control | tile 100% and 90%, top 90% and 100% (survivors in run record *Mutants and coverage*) | `signoff`, `9a2b601` |
| Coverage of the RTL by the bench | 90% of lines and branches | tile 100% and 99.4%, top 100% and 99.3% | `signoff`, `9a2b601` |

## Release 1.0

Tag `v1.0` marks the commit that records the release build. The build ran
at `9a2b601`, and the files that it reads (RTL, bench, constraints, flow,
sign-off configuration, scripts and the committed pin order) are the same at
the tag; the commits between change only documents, run records, the figures
in `runs/signoff.csv` and the project's own rows of `signoff/pending`.
Signed off by `signoff`: each level alone, with the tiles timed on their
views at the top. Not signed off: the design flat across both levels (hold
-6.2 ps at FF out of the tiles) and the tile's utilization target (53.0%).
Both stay listed with their figures and causes in `signoff/pending`, in the
integration notes (Monreale-FEI integration notes, Open items) and in the
run record. The hand-off views are build products of `make views` and are
not committed.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, the memory's simulation model, reset and scan simulations |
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
