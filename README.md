# Monreale-FEI

Monreale-FEI is the 64b/66b frame error injector of a network tester ASIC.
It takes the unscrambled 64b/66b blocks of eight 400G ports, eight 66-bit
blocks a word, and passes them to each port's PCS with chosen frames changed:
FCS bits flipped, a bad block type or control code, or the frame truncated
with a good or bad FCS. Each port's tile (`fei_tile`) is hardened once and
placed eight times in the top (`fei_top`), which holds eight 256x64 schedule
memories, the fetch arbiter and the head of a byte-wide register ring. The
target is ASAP7 at 1.0 GHz at the SS corner.

![placed strip](runs/img/fei_top_place.png)

## Status

The figures below come from commit `3c77fe1`, whose CI run reproduced the
bench, mutant and placement figures, and from the runs named beside them
(records in `runs/`). The design is **not signed off**. Both levels are
synthesized and placed on their floorplans at 1.0 GHz, and the testbench
passes at both levels. The tile has had a first pass through scan stitching,
clock tree, routing and GDS, with 13 hold misses at FF (worst -5.6 ps) and
slew on its scan-enable tree still open (`runs/tile_route.rst`). The top's
tree and routing, power, IR, the whole `signoff` run and the row in
`signoff/pending` are open.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 100% of words | 100% | `signoff --only bench`, workload run |
| Latency, input pin to output pin | at most 12 cycles | 10 | `signoff --only bench`, workload run |
| Tile size | planned 28,000 cells | 50,111 synthesized | `make tile-synth` (`runs/rules.rst`) |
| Top's own size | planned 10,000 cells | 4,643 synthesized, 13,732 placed with port buffers | `make top-synth`, `make top-place` |
| Placed setup slack at SS, tile | trial: no worse than -50 ps | +32.9 ps | `make tile-place` (`runs/tile_outline.rst`) |
| Placed setup slack at SS, top | trial: no worse than -50 ps | -16.2 ps | `make top-place` (`runs/top_place.rst`) |
| Setup and hold in both modes, SS and FF | no negative slack | tile routed: hold -5.6 ps at FF (13 endpoints); top not routed | `signoff --only timing,layout` on the tile (`runs/tile_route.rst`) |
| Static IR drop, tile / top share | 0.4% / 2.0% | not measured | needs the grid run |
| Idle power | at most 18% of full load | not measured | |
| Partial-load power | at most 30% of full load | not measured | |
| Flops behind clock gates | at least 85% | tile 99.7%, top 86.8% | `scripts/gated_flops.tcl` on the placed databases |
| Schedule memory enables | none idle, at most 2% at full load | not measured | |
| SLVT cells | at most 28% per level | not measured | |
| Tile utilization | 52% | 49.3% placed, before the tree | `make tile-place` |
| Top channels | at most 12 um | 10.368 um | `make top-floorplan` |
| Mutants caught, tile draw | 85% of 30, 70% of 20 control | 93.3%, 80% | `signoff --only mutants` (`runs/mutants.rst`) |
| Mutants caught, top draw | 85% of 30, 70% of 20 control | 86.7%, 95% | `signoff --only mutants` (`runs/mutants.rst`) |
| Coverage of the RTL by the bench | 90% of lines and branches | 100%, 98.8% | `signoff --only coverage` |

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
tile-final` (the tile through scan stitching, clock tree, routing, fill and
GDS), `make tile-views` (the tile's LEF and Liberty for the top), `make
check-tile` and `make check-top` (floorplan and scan targets) and `make
check-gating` (share of flops behind clock gates).
