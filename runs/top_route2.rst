Top to GDS, second pass
=======================

The top on the frozen tile of run record *Tile to GDS at the frozen outline*,
with its final views (LEF and one Liberty a corner, each written in a
session of its own), with
``make top-final NUM_THREADS=8`` in the same build folder as the tile. The
flow changed during the pass, each change from a report of this pass or of a
probe run on the tile's tree-stage views (``BUILD`` of its own):

* memory columns mirrored so that each column's pins face east into a gap
  of its own (17.28 um);
* each memory's clock fed from higher up the register tree until its pin
  comes within 20 ps of the registers' mean (commit ``7a9373f``): in the
  probe, the pins read 925 to 985 ps at SS against a mean of 819 ps, and
  setup at global route read -135.7 ps on register paths slowed by the
  memory inputs' hold buffers; after it, +1.0 ps;
* placement density 0.30 instead of 0.55 (commit ``ace0988``): in the
  probe, 4,558 of the router's 4,931 violations after its second iteration
  lay in the head's logic packed into the gap east of the second memory
  column; in this pass the router started from 3,751 violations and ended
  its twelfth iteration with 15;
* the SDC read again after each new set of parasitics (commit ``ace0988``):
  the register that the port budgets count from, picked under placement
  estimates, sat at 870 ps against a mean of 694 ps at SS on the global
  route, and this pass's first global route read -78 ps of setup on the
  generator inputs and -57 ps of hold on the outputs; read again, +22.1 ps
  and -1.2 ps after repair;
* the top's clock balanced against its tiles on extracted parasitics in
  the ECO stage (commit ``7cd8db1``), and a whole global route before the
  ECO's detailed routing (below).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Figures
   * - pdn
     - 137 s
     - 1.9 GB
     -
   * - place
     - 196 s
     - 2.7 GB
     - 13,940 own cells (8,889 port buffers); region 5.7% used; setup
       +50.9 ps at SS; ``make check-top`` passes
   * - stitch
     - 126 s
     - 2.6 GB
     - the top's own chains
   * - cts
     - 922 s
     - 3.1 GB
     - 559 hold buffers, six delay buffers before the registers, memory
       clock pins 646.5 to 712.1 ps at SS against a register mean of
       656.9 ps; setup +37.7 ps at SS, hold +6.7 ps at FF
   * - route
     - 1,704 s
     - 10.3 GB
     - no overflow; setup +22.1 ps and hold -1.2 ps after repair on the
       global route; 15 router violations after 12 iterations (3,751 after
       the first); extracted setup -30.0 ps at SS (one memory write-data
       register), hold -55.9 ps at FF (generator inputs)

On extracted parasitics the top's register tree read 574.8 ps at SS
(mean), against 691.3 ps on the global route, and the tree stage had
balanced it against the tile view's clock tree paths (282 to 419 ps at SS),
while the tile's own registers sit at 435 to 538 ps: so the top's registers
came about 150 ps ahead of the tiles' at FF, and the generator inputs missed
hold. The ECO stage's clock balance added five buffers to the delay chain:
hold into the tiles -21.4 ps, out of them +13.1 ps, setup into them
+7.7 ps before repair. Its hold repair then found 25 endpoints and inserted
38 hold buffers, but its detailed router, on the guides of the incremental
global route, stopped after its first iteration with DRT-0206 on 202 nets
at the tiles' channel pins that the ECO had not touched. A whole global route
before the detailed router ended the same way, so the ECO stage now takes
off every signal wire of a level that holds hardened blocks and routes it
again whole; that run is the one below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Figures
   * - eco
     - 1,759 s
     - 10.1 GB
     - five delay buffers added before the registers, 38 hold buffers;
       12 router violations after 12 iterations (3,933 after the first);
       setup -42.9 ps at SS (TNS -76.5 ps), hold +2.4 ps at FF, no slew
       violation
   * - final
     - 497 s
     - 6.4 GB
     - 15,330 cells; fill and GDS with the tile's

The worst setup paths after the ECO run from ``mem_port[1]_reg`` to
``mem_wdata[45]_reg`` (-42.9 ps, the write data's select with its fanout)
and from the generator inputs into the tiles (-7.1 ps at ``gen7_data[71]``).
Of the 12 router violations, five lie on M4 at the east edge of the memory
columns where two memories of a column abut (y 90.78, 111.756 and
132.78 um), between the pins at the edge of one memory and the next, and
seven on M3 in the gap east of the second column (x 54 to 55 um, y 95 to
105 um).

The project's measurements on the final top: ``make measure-channels``
10.368 um (pass), SLVT 2.38% of 15,314 cells (pass), 86.8% of 933 flops
behind clock gates (pass).

Sign-off and the project's scripts on the second top
----------------------------------------------------

``signoff run signoff/fei_top.toml -j 10 --record`` on this pass's final
database (``build/signoff/fei_top``), with the tile's final views. 62
minutes; drc alone took 60 of them, over 396 of the die's windows. It
ends::

    SIGNOFF FAIL fei_top (not signed off): 23 passed; failed: lvs, slack,
    clocks, electrical; open: routing, levels

Levels is open because the tile's own report says OPEN. The checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, equiv, structure, design, bench, crossings, gatesim,
       placement, rtl, grid, corners, macros, power, exceptions,
       constrained, sdc, drc, goals
     - pass
   * - ir
     - pass, 1.573% (11.0 mV); with the tile's 0.254%, ``make measure-ir``
       gives 2.284% at 1.25 times full load against 3% (pass)
   * - mutants
     - pass, 90% of the draw and 100% of the control draw; three survivors
       listed in run record *Mutants and coverage*
   * - coverage
     - pass, 100% of lines and 99.3% of branches
   * - slack
     - setup -42.9 ps at SS, ``mem_port[1]_reg`` to ``mem_wdata[45]_reg``
       (15 of 8,186 endpoints); hold and output hold pass, and their
       pending rows were removed
   * - electrical, lvs
     - pass but for their pending rows (slew at one pin, shorts), which no
       longer had anything to cover and were removed
   * - clocks
     - port skew up to 100.8 ps; in the functional mode 92.7 ps at SS
       (``u_core_reset.first_stage`` at 759 ps against a mean of 666 ps),
       76.5 ps at TT, 67.1 ps at FF; clock slew 51.6 ps, so its row was
       removed
   * - routing
     - open on its pending row: the 12 router violations

Flat timing (``make flat-timing``, each corner in a session of its own):
setup -42.9 ps at SS (8 endpoints; top to tile -35.5 ps, tile to top
+248.4 ps, tile to tile +260.7 ps) and hold -33.6 ps at FF (2,703
endpoints; top to tile, worst ``sched_entry[551]_reg`` into
``u_tile0/sched_out_entry[39]_reg``, tile to top +25.4 ps, tile to tile
+12.8 ps). Flat, the top's register clocks that path at 357.1 ps and the
tile's at 471.0 ps at FF.

``make scan-sim SIM_LEVELS=fei_top``: 200 chains of 100 to 380 flops
(the top's own and the tiles' through them), 91,076 bits compared, 0
mismatches. ``make measure-power`` with the top's three power runs: the
top's own cells draw 6.138 mW at full load, 1.043 mW idle and 2.371 mW in
the partial run, and the whole design is at 7.7% of full load idle and
26.5% in the partial run, both passing. The script takes the top's own
cells alone from the top's report, since that report counts each tile and
each memory as a macro; the memories' own power is not in these figures.

With the pending rows brought up to date, ``signoff run signoff/fei_top.toml
--only lvs,electrical,clocks,slack,routing -j 8`` (29 minutes,
``build/signoff/fei_top_recheck``) ends::

    SIGNOFF PARTIAL fei_top (not signed off): 2 passed; open: routing,
    slack, clocks

so lvs and electrical pass, and every miss of the five stands in
``signoff/pending``.
