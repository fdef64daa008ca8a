# Monreale-FEI

Monreale-FEI is the 64b/66b frame error injector of a network tester ASIC.
It takes the unscrambled 64b/66b blocks of eight 400G ports, eight 66-bit
blocks a word, and passes them to each port's PCS with chosen frames changed:
FCS bits flipped, a bad block type or control code, or the frame truncated
with a good or bad FCS. Each port's tile (`fei_tile`) is hardened once and
placed eight times in the top (`fei_top`), which holds eight 256x64 schedule
memories, the fetch arbiter and the head of a byte-wide register ring. The
target is ASAP7 at 1.0 GHz at the SS corner.

![placed tile](runs/img/fei_tile_place.png)

## Status

Figures come from commit `COMMIT` (runs named in the table). The design is
**not signed off**: it has been synthesized and placed at both levels; scan
stitching, clock trees, routing, GDS and the whole `signoff` run are still
open.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 100% of words | 100% | `signoff --only bench`, workload |
| Latency, input pin to output pin | at most 12 cycles | 10 | `signoff --only bench`, workload |
| Tile size (planned) | 28,000 cells | 50,111 synthesized | `make tile-synth` |
| Top's own size (planned) | 10,000 cells | 5,625 synthesized | `make top-synth` |
| Placed setup slack at SS, tile | no worse than -50 ps (trial) | see runs | `make tile-place` |
| Placed setup slack at SS, top | no worse than -50 ps (trial) | see runs | `make top-place` |
| Static IR drop, tile / top share | 0.4% / 2.0% | not measured | first full pass |
| Idle power | at most 18% of full load | not measured | first full pass |
| Partial-load power | at most 30% of full load | not measured | first full pass |
| Flops behind clock gates | at least 85% | not measured | first full pass |
| Schedule memory enables | none idle, at most 2% full load | not measured | first full pass |
| SLVT cells | at most 28% per level | not measured | first full pass |
| Tile utilization | 52% | not measured | first full pass |
| Top channels | at most 12 um | 10 um | `make top-floorplan` |

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the memory's simulation model |
| `model/` | reference model and the generator of the directed cases |
| `tests/` | model self-test and the directed cases |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD stage scripts |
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

It runs the model's self-test, `signoff run --only lock,design,bench,mutants`
at both levels, the tile flow through placement with the floorplan check,
`signoff run --early` on the placed tile and on the top's netlist.

Other targets: `make tile` and `make top` (through placement), `make
tile-views` (the tile's LEF and Liberty for the top), `make check-tile` and
`make check-top` (floorplan and scan targets).
