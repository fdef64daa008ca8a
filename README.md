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

The design is **not signed off**. `make signoff` from a clean checkout
(fourth attempt, commit `02288c5`, `runs/clean_build.rst`) builds both
levels to GDS, runs `signoff` whole on each and runs every script of the
project. Both levels sign off OPEN, every miss listed in `signoff/pending`:
the tile on setup, port skew and slew, the top on slack, slew, port skew,
clock slew and VSS drop (and on the tile's open items).

Closed on the tile: routing (0 router violations), hold at every corner,
IR, clock slew, drc, lvs and every other check of its sign-off but slack,
clocks and electrical. Closed on the top: routing (0 router violations),
drc, lvs, grid, power, crossings, equivalence, the bench, coverage and
mutants; the gap between the top's view-based and flat timing at the tiles'
inputs (design review R8: flat hold into the tiles is -2.4 ps, where the
second pass read -33.6 ps). Open on the tile: setup at the generator inputs
(-18.9 ps at SS, 13 endpoints), port skew (50.1 ps against 50 ps, the reset
output register) and the scan enable's slew at four clock gates (up to
0.336 ns against 0.32 ns). Open on the top: setup (-34.8 ps at SS, most of
it the generator inputs into the tiles, whose window is too narrow for any
clock balance of the top's registers); hold on scan shift paths into the
head's scratch registers (-33.2 ps at SS), the port skew (134.0 ps) and a
clock slew miss, all three behind one ICGx1 clock gate whose output slew is
340 ps; VDD passes but VSS drops 2.286% against 2.0% at the ECO's hold
buffers, which takes the two levels' sum at 1.25 times full load to 3.180%
against 3%. The top's tree stage now sizes such gates up (commit `01ca424`). A
fifth attempt of `make signoff` with it cut that gate's extracted slew on
the routed top from 188.5 to 55.9 ps, but was stopped in the top's ECO,
whose hold repair reached its buffer limit and whose incremental global
route did not converge, so no top with the change has reached GDS.

Figures in the table come from the fourth attempt of `make signoff` (commit
`02288c5`), except where the run column names another.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 100% of words | 100% | `signoff --only bench`, workload run |
| Latency, input pin to output pin | at most 12 cycles | 10 | `signoff --only bench`, workload run |
| Tile size | planned 50,000 cells, 1.5 times at sign-off | 55,715 final (49,502 synthesized) | fourth attempt of `make signoff` (`runs/clean_build.rst`) |
| Top's own size | planned 10,000 cells, 1.5 times at sign-off | 17,816 final: 8,879 port buffers, 3,461 hold buffers, 260 clock buffers, 5,216 others | fourth attempt of `make signoff` (`runs/clean_build.rst`) |
| Setup and hold, tile, both modes, SS and FF | no negative slack | setup -18.9 ps at SS (13 generator inputs), hold met (+2.2 ps at FF) | whole `signoff` run of the tile, fourth attempt of `make signoff` (`runs/clean_build.rst`) |
| Setup and hold, top, both modes, SS and FF | no negative slack | setup -34.8 ps at SS (1,139 endpoints), hold -33.2 ps at SS (scan shift paths into the head); flat: setup -40.3 ps at SS, hold -21.0 ps at FF (-2.4 ps into the tiles) | whole `signoff` run of the top and `make flat-timing`, fourth attempt of `make signoff` (`runs/clean_build.rst`) |
| Static IR drop, tile / top share | 0.4% / 2.0% (3% for both at 1.25 times full load) | tile 0.258%, top 0.874% on VDD and 2.286% on VSS; both at 1.25 times full load 3.180% | whole `signoff` run of each level, `make measure-ir`, fourth attempt of `make signoff` (`runs/clean_build.rst`) |
| Idle power | at most 18% of full load | 7.7% whole design (tiles 7.5%), memories' own power not included | `make measure-power`, fourth attempt of `make signoff` (`runs/clean_build.rst`) |
| Partial-load power | at most 30% of full load | 26.5% whole design (tiles 26.3%), memories' own power not included | `make measure-power`, fourth attempt of `make signoff` (`runs/clean_build.rst`) |
| Flops behind clock gates | at least 85% | tile 99.7%, top 86.8% | `make measure-gating`, fourth attempt of `make signoff` (`runs/clean_build.rst`) |
| Schedule memory enables | none idle, at most 2% at full load | 0 idle, 0.066% of traffic cycles | `make measure-sched`, fourth attempt of `make signoff` (`runs/clean_build.rst`) |
| SLVT cells | at most 28% per level | tile 4.54%, top 3.83% | `make measure-slvt`, fourth attempt of `make signoff` (`runs/clean_build.rst`) |
| Tile utilization | 52% | 52.1% (final, frozen outline) | `make measure-utilization`, fourth attempt of `make signoff` (`runs/clean_build.rst`) |
| Top channels | at most 12 um | 10.368 um | `make measure-channels`, fourth attempt of `make signoff` (`runs/clean_build.rst`) |
| Mutants caught, tile draw | 85% of 30, 70% of 20 control | 100%, 90% | whole `signoff` run of the tile, fourth attempt of `make signoff` (`runs/clean_build.rst`) |
| Mutants caught, top draw | 85% of 30, 70% of 20 control | 90%, 100% (three survivors listed in `runs/mutants.rst`) | whole `signoff` run of the top, fourth attempt of `make signoff` (`runs/clean_build.rst`) |
| Coverage of the RTL by the bench | 90% of lines and branches | tile 100%, 99.4%; top 100%, 99.3% | `signoff` coverage check of each whole run, fourth attempt of `make signoff` (`runs/clean_build.rst`) |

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
and the measurements. It takes hours and runs outside CI.

Other targets: `make tile-final` and `make top-final` (each level to GDS),
`make tile-views` (the tile's LEF and Liberty for the top, one corner a
session), `make check-tile` and `make check-top` (floorplan and scan
targets), `make reset-sim`, `make scan-sim`, `make flat-timing` and
`make measure` with its parts (`measure-slvt`, `measure-utilization`,
`measure-channels`, `measure-gating`, `measure-sched`, `measure-power`,
`measure-power-split`, `measure-ir`), `make views` (GDS, LEF, Liberty at SS,
TT and FF, netlist, SPEF and SDCs of both levels, into `build/views`) and
`make pin-order` and `make pin-order-check` (the top's pin order for the
neighbouring arrays, compared with `handoff/pins`). `BUILD=DIR` moves the
build folder.
