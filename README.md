# Monreale-FEI

Monreale-FEI is the 64b/66b frame error injector of a network tester ASIC.
It takes the unscrambled 64b/66b blocks of eight 400G ports, eight 66-bit
blocks a word, and passes them to each port's PCS with chosen frames changed:
FCS bits flipped, a bad block type or control code, or the frame truncated
with a good or bad FCS. Each port's tile (`fei_tile`) is hardened once and
placed eight times in the top (`fei_top`), which holds eight 256x64 schedule
memories, the fetch arbiter and the head of a byte-wide register ring. The
target is ASAP7 at 1.0 GHz at the SS corner.

![routed strip, commit 99d5cd2, one colour a metal layer](runs/img/fei_top_route.png)

## Status

Both levels were built from the sources to GDS by `make signoff` at commit
`99d5cd2` (run record *Sign-off build at 99d5cd2*, which says
how the clone that ran it was brought to that commit and which steps were
run outside it). `signoff` gives **SIGNOFF PASS fei_tile** (inside `make
signoff`) and **SIGNOFF PASS fei_top** (a whole run of `signoff --record` on
the same build, with the open-item list of commit `e089deb`, whose other
files equal `99d5cd2`'s; the run inside `make signoff` was stopped before
drc, failing only on open-item rows that no longer failed). Every
measurement passes but the tile's utilization.

The design as a whole is **not signed off**: flat timing across both levels
misses setup by 18.9 ps at SS on one path, from the head's `mem_write_reg`
into tile 0's ring input register. The tile's views carry no on-chip
variation derate of the tile's own paths, so the top's sign-off reads that
path about 45 ps better than flat timing does (an estimate from the path's
delays). Flat hold passes in both modes (+2.2 ps at FF).

Closed at their cause in this build: the top's VSS drop (2.324% to 1.232%:
the bands' edge VSS rails had no vias to their straps), the top's last hold
and slew misses (the ECO's order and hold mending), the tile's routed setup
(a setup repair after the ECO's hold repair), the top's routed setup
(-39.6 ps, fixed by an SLVT swap on the routed wires) and flat setup into
the tiles' scan inputs (the scan inputs' window).

Open, each in `signoff/pending`: flat setup (above) and the tile's
utilization (53.0% against 52%).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 100% of words | 100% | `signoff` bench, `99d5cd2` |
| Latency, input pin to output pin | at most 12 cycles | 11 | `signoff` bench, `99d5cd2` |
| Tile size | planned 50,000 cells, 1.5 times at sign-off | 50,309 synthesized, 56,348 placed | `make signoff` at `99d5cd2` |
| Top's own size | planned 10,000 cells, 1.5 times at sign-off | 18,949 placed | `make signoff` at `99d5cd2` |
| Setup and hold, tile, both modes, SS and FF | no negative slack | setup +14.5 ps at SS, hold +2.2 ps at FF, SIGNOFF PASS | `signoff` of the tile in `make signoff` at `99d5cd2` |
| Setup and hold, top, both modes, SS and FF | no negative slack | setup +47.8 ps at SS, hold +2.7 ps at FF on the tiles' views, SIGNOFF PASS; flat: setup -18.9 ps at SS in func (1 path), +319.9 ps in shift; hold +2.2 ps at FF in both modes | `signoff` of the top and `make flat-timing` on the build at `99d5cd2` (shift at `c673825`) |
| Static IR drop, tile / top share | 0.4% / 2.0% (3% for both at 1.25 times full load) | tile 0.264%, top 1.23% on VSS (0.91% VDD); sum 1.870% at 1.25 times full load | `signoff` and `make measure-ir` at `99d5cd2` |
| Idle power | at most 18% of full load | 11.1% whole design | `make measure-power` at `99d5cd2` |
| Partial-load power | at most 30% of full load | 26.5% whole design | `make measure-power` at `99d5cd2` |
| Flops behind clock gates | at least 85% | tile 99.7%, top 86.0% | `make measure-gating` at `99d5cd2` |
| Schedule memory enables | none idle, at most 2% at full load | 0 idle, 0.066% | `make measure-sched` at `99d5cd2` |
| SLVT cells | at most 28% per level | tile 4.01%, top 2.04% | `make measure-slvt` at `99d5cd2` |
| Tile utilization | 52% | 53.0% | `make measure-utilization` at `99d5cd2` |
| Top channels | at most 12 um | 10.368 um | `make measure-channels` at `99d5cd2` |
| Mutants caught | 85% of 30, 70% of 20 control | pass at both levels (survivors in run record *Mutants and coverage*) | `signoff` at `99d5cd2` |
| Coverage of the RTL by the bench | 90% of lines and branches | pass at both levels | `signoff` at `99d5cd2` |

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
| `handoff/` | the top's pin order for the generator and PCS arrays, generated |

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
