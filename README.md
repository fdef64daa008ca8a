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
851.04 x 223.56 um (specification, Floorplan). The layouts below were still
built at the earlier outline of 85.104 x 212.76 um, so the tile's utilization
is open until the next pass.

The design is **not signed off**. The figures come from the RTL and flow of
commit `9edc8f1` (the tile's are unchanged since `a8365b2`), judged with the
bench of commit `fe73b92`, in the runs named beside them (records in
`runs/`). The tile has been through every stage to GDS and through the whole
`signoff` run, which passes 23 checks and fails three: IR on VSS (0.412%
against 0.4%), port-path slack (-0.4 ps setup, -7.0 ps hold at FF) and
clocks (84 ps of port skew, 77 ps of clock slew at 12 pins). The top has
been through every stage to GDS, but its detailed route was stopped after
four router iterations with 2,501 violations and no ECO ran on it; its
whole `signoff` run and flat timing find the schedule memories' enables
(-78.3 ps setup), the generator inputs (-34.1 ps hold across the hierarchy)
and hold at the feedthrough outputs. Its drc, levels and record checks had
not finished when this pass ended. Every miss stands in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 100% of words | 100% | `signoff --only bench`, workload run |
| Latency, input pin to output pin | at most 12 cycles | 10 | `signoff --only bench`, workload run |
| Tile size | planned 28,000 cells | 55,880 final (49,047 placed logic) | `make tile-final` (`runs/tile_route2.rst`) |
| Top's own size | planned 10,000 cells | 15,896 final, 8,889 of them port buffers | `make top-final` (`runs/top_route.rst`) |
| Setup and hold, tile, both modes, SS and FF | no negative slack | setup -0.4 ps (2 outputs), hold -7.0 ps at FF (26 inputs) | whole `signoff` run (`runs/tile_route2.rst`) |
| Setup and hold, top | no negative slack | setup -78.3 ps (memory enables), hold -52.5 ps, output hold -77.1 ps (`scan_out`); flat: -78.3 ps setup, -34.1 ps hold on the generator inputs | whole `signoff` run of the top, `make flat-timing` (`runs/top_route.rst`) |
| Static IR drop, tile / top share | 0.4% / 2.0% (3% for both at 1.25 times full load) | tile 0.412% on VSS at 35.8 mW; top 1.49% on VSS | whole `signoff` run of each level (`runs/top_route.rst`) |
| Idle power | at most 18% of full load | tile 7.3% (2.60 of 35.78 mW); whole design open | `make measure-power` |
| Partial-load power | at most 30% of full load | tiles 32.5% with the loaded ports above line rate (`runs/measure.rst`); whole design open | `make measure-power` |
| Flops behind clock gates | at least 85% | tile 99.7%, top 86.8% (final) | `make measure-gating` |
| Schedule memory enables | none idle, at most 2% at full load | 0 idle, 0.066% of traffic cycles | `make measure-sched` (`runs/measure.rst`) |
| SLVT cells | at most 28% per level | tile 4.95%, top 10.41% (final) | `make measure-slvt` |
| Tile utilization | 52% | 50.5% (final, at the earlier outline) | `make measure-utilization` |
| Top channels | at most 12 um | 10.368 um (final) | `make measure-channels` |
| Mutants caught, tile draw | 85% of 30, 70% of 20 control | 100%, 90% | whole `signoff` run of the tile |
| Mutants caught, top draw | 85% of 30, 70% of 20 control | 90%, 100% (RTL before freeze) | `signoff --only mutants` (`runs/mutants.rst`) |
| Coverage of the RTL by the bench | 90% of lines and branches | tile 100%, 99.4% (whole run); top 100%, 99.1% (before freeze) | `signoff` coverage check (`runs/mutants.rst`) |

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
