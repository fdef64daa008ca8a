# Monreale-FEI

Monreale-FEI is the 64b/66b frame error injector of a network tester ASIC.
It takes the unscrambled 64b/66b blocks of eight 400G ports, eight 66-bit
blocks a word, and passes them to each port's PCS with chosen frames changed:
FCS bits flipped, a bad block type or control code, or the frame truncated
with a good or bad FCS. Each port's tile (`fei_tile`) is hardened once and
placed eight times in the top (`fei_top`), which holds eight 256x64 schedule
memories, the fetch arbiter and the head of a byte-wide register ring. The
target is ASAP7 at 1.0 GHz at the SS corner.

![routed strip, build at 2964150, one colour a metal layer](runs/img/fei_top_route_2964150.png)

## Status

The layout figures below come from the layout built at commit `2964150`
(run record *Clock pin width and gaps at short edges*), checked again at
commit `d31753e` by one `make signoff NUM_THREADS=11 SIDE_JOBS=4
SIGNOFF_RECORD=1` on a checkout with no local change (run record *Flat
timing at the tiles' edges*). `d31753e` changes the flat timing scripts and
no input of the flow, so every stage of both levels read as up to date and
the databases are those of `2964150`: the top's clock pin at the M5 minimum
width, the stretched and guarded M3 pads of the supply via stacks. Both
sign-off runs, flat timing, the boundary agreement, the simulations, the
views, the pin order, shape width and line end checks and the measurements
ran again on them. The run's clock insertion step failed because its script
was edited while it ran (so `make signoff` ended with one failed step);
`make insertion` then ran again, alone, with the script of `b4674d1`, and
passed. The run's measurement step failed on the tile's utilization only,
the open item below; every other measurement passes. CI (`.ci/run` in a
fresh clone with an empty HOME) passes at `b4674d1`: 11 passed.

`signoff` gives **SIGNOFF PASS fei_tile** (27 passed) and **SIGNOFF PASS
fei_top** (29 passed), and `signoff run --release` gives SIGNOFF PASS at
both levels (tile 28 passed, top 30 passed). Flat timing passes
setup and hold at SS and FF in both modes (worst hold +3.0 ps at SS and
+1.4 ps at FF), with the reset path bound met, and the top's own timing
through the tiles' views agrees with it at every tile pin within the top's
repair margins (`make boundary-agreement`: the views read no pin better by
more than 1.3 ps for hold and 5.9 ps for setup). The shape width and line
end checks pass on both levels over the whole die. The sign-off's deck ran
on 396 of the top's 1,978 windows and 38 of the tile's 189; `signoff run
--only drc --seed 3` on the same top passed in the earlier session. The
reset and scan shift simulations, the views and the pin order check pass.

Open, in `signoff/pending`: the tile's utilization (53.0% against 52%, run
record *Tile utilization: three attempts*). Weaknesses still listed: the
surviving mutants that a side-by-side simulation found to change no port
(tile 103, top 3 and 5), and the stray-byte test of the ring head, which
stands in the top's extra bench because the top's bench is locked, and so
does not count at a release.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 100% of words | 100% | `signoff` bench, `d31753e` |
| Latency, input pin to output pin | at most 12 cycles | 11 | `signoff` bench, `d31753e` |
| Tile size | planned 50,000 cells, 1.5 times at sign-off | 50,309 synthesized (46,714 buffers and ties aside, as `signoff` counts), 56,387 placed | `make signoff` at `d31753e` |
| Top's own size | planned 10,000 cells, 1.5 times at sign-off | 4,100 as `signoff` counts (buffers and ties aside), 24,166 placed with port, clock and hold buffers | `make signoff` at `d31753e` |
| Setup and hold, tile, both modes, SS and FF | no negative slack | setup +4.6 ps at SS, hold +5.7 ps at SS and +3.9 ps at FF, SIGNOFF PASS | `signoff` of the tile, `d31753e` |
| Setup and hold, top, both modes, SS and FF | no negative slack | on the tiles' views: setup +8.5 ps at SS, hold +1.8 ps at SS and +1.3 ps at FF, SIGNOFF PASS | `signoff` of the top, `d31753e` |
| Setup and hold, flat across both levels | no negative slack | func: setup +4.6 ps at SS and +290.6 ps at FF, hold +3.0 ps at SS and +1.4 ps at FF; shift: setup +421.4 ps at SS and +716.5 ps at FF, hold +3.0 ps at SS and +1.4 ps at FF | `make flat-timing`, `d31753e` |
| Reset pin to the other domain's queue registers | under one core period | func: 850.2 ps at SS, 407.0 ps at FF (1,000 ps); shift: 807.6 ps at SS, 397.5 ps at FF (10,000 ps) | `make flat-timing`, `d31753e` |
| Port skew | at most 50 ps | tile 47.5 ps, top 26.6 ps at SS | `signoff`, `d31753e` |
| Pin and strap widths, whole die | a width of the layer's table | 0 off the table, both levels | `make check-widths`, `d31753e` |
| Gaps at short edges on M2 and M3, whole die | the design rule manual's spacing by edge length | 0 under the rule, both levels (3,728 in the tile of the earlier flow) | `make check-line-ends`, `d31753e` |
| Static IR drop, tile / top share | 0.4% / 2.0% (3% for both at 1.25 times full load) | tile 0.264%, top 0.954%; sum 1.523% at 1.25 times full load | `signoff` and `make measure-ir`, `d31753e` |
| Idle power | at most 18% of full load | 11.1% whole design | `make measure-power`, `d31753e` |
| Partial-load power | at most 30% of full load | 26.4% whole design | `make measure-power`, `d31753e` |
| Flops behind clock gates | at least 85% | tile 99.7%, top 86.0% | `make measure-gating`, `d31753e` |
| Schedule memory enables | none idle, at most 2% at full load | 0 idle, 0.066% | `make measure-sched`, `d31753e` |
| SLVT cells | at most 28% per level | tile 4.07%, top 1.44% | `make measure-slvt`, `d31753e` |
| Tile utilization | 52% | **53.0%** (`make measure-utilization`); 52.98% by `signoff` | `d31753e` |
| Top channels | at most 12 um | 10.368 um | `make measure-channels`, `d31753e` |
| Mutants caught | 85% of 30, 70% of 20 control | tile 100% and 95% with its own bench (90% by the top's bench alone, which binds at a release), top 93% and 100% | `signoff` at `d31753e` |
| Coverage of the RTL by the bench | 90% of lines and branches | tile 100% and 100% with its own bench (99.4% of branches by the top's bench alone), top 100% and 99.3% | `signoff` at `d31753e` |

## Release

The release candidate is the layout of `2964150` as checked at `d31753e`
(run record *Flat timing at the tiles' edges*): `signoff run --release` on
it gives SIGNOFF PASS fei_tile (28 passed) and SIGNOFF PASS fei_top (30
passed). At a release only each level's own bench counts, so the tile's
control mutants are 18 of 20 there (survivors 103 and 108) and the top's
ring reset sweep and stray-byte test are left out. The design is not released
as a whole while the tile's utilization stays open. The earlier candidate
was the build at `0617e58`, and tag `v1.0` marks the earlier release build,
at `9a2b601` (run record *Release build at 9a2b601*). The hand-off views are
build products of `make views` and are not committed.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, the tile's own bench, the ring head's reset bench (core reset sweep, stray bytes after a ring reset), models of the memory and of the synchronizers' flop, reset and scan simulations |
| `model/` | reference model and the generator of the directed cases |
| `tests/` | self-tests of the model, the measurements, the views' arcs, the line end check, the parasitics join of flat timing and the boundary agreement, and their cases |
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
arcs, the line end check, the parasitics join of flat timing (read in
OpenSTA) and the boundary agreement, the four-state reset simulation,
`signoff run --only lock,design,bench,mutants,coverage` at both levels, the tile flow through placement with the floorplan check,
`signoff run --early` on the placed tile and on the top's netlist, and the
top's flow through its pins stage with the shape width check on both levels'
pins.

`make signoff` builds both levels from a clean checkout to GDS (the tile
first, then its views, then the top), runs `signoff` on each, the reset and
scan shift simulations, flat timing and the boundary agreement, the hand-off
views, the pin order check,
the shape width and line end checks and the measurements. It takes hours and runs outside CI. With
`SIGNOFF_RECORD=1` both sign-off runs write their figures to
`runs/signoff.csv` (`signoff run --record`), for a build whose figures are
committed as the record.

`make pictures` draws both final GDS into `build/pictures`.

Other targets: `make tile-final` and `make top-final` (each level to GDS),
`make tile-views` (the tile's LEF and Liberty for the top, one corner a
session), `make check-tile` and `make check-top` (floorplan and scan
targets), `make reset-sim`, `make scan-sim`, `make flat-timing` (both levels linked
flat, with the nets across the tiles' edges joined by `scripts/merge_spef.py`,
setup and hold in both modes at SS and FF, and the reset path check), `make
boundary-agreement` (after `make flat-timing`: each tile pin's slack through
the tiles' views against flat timing, failing where the views read better by
more than the top's repair margin), `make insertion` (the clock insertion delays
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
