Min-delay arcs in the timing views
==================================

The release build at ``9a2b601`` (run record *Release build at 9a2b601*)
passed sign-off at both levels, but flat timing across both levels missed hold
by 6.2 ps at FF in both modes, on 251 paths from the tiles' ``pcs_data``
registers to the top's ``pcs{k}_data`` outputs, where the top's own sign-off
on the tile's views read output hold at +12.9 ps. This record finds the cause,
fixes it in the views, and follows the top through a rebuild on the fixed
views.

Cause
-----

A session on the tile alone at FF (``sta``, the tile's ``final.v`` and
``final.spef`` of that build, the clock at its port and no derates) read the
same output in both analyses:

.. list-table:: ``pcs_data[204]`` of the tile alone at FF, 2.88 fF load
   :header-rows: 1

   * - 
     - Min analysis
     - Max analysis
   * - clock at ``pcs_data[204]_reg/CLK``
     - 299.2 ps
     - 314.7 ps
   * - arrival at the port, rise
     - 356.0 ps
     - 373.9 ps
   * - arrival at the port, fall
     - 357.0 ps
     - 374.7 ps
   * - the view's arc (``cell_rise``, ``cell_fall``)
     - 371.1, 372.0 ps
     - 371.1, 372.0 ps

Both analyses take the same cells and wires. The kit's Liberty gives each
cell input a capacitance range (``BUFx16f``'s ``A``: 2.09 to 2.71 fF rising),
and min analysis takes its lower end, so every net of the clock tree and the
data path loads its driver less: 15.5 ps of the 17.9 ps gap lies in the
clock tree. ``write_timing_model`` writes one arc an output, from max
analysis, and a parent's hold check reads that same arc at min. The top
therefore read hold on every tile output up to 18.8 ps too well, as flat
timing showed.

Fix
---

Liberty has no separate min and max tables in one arc, and ``signoff``
takes one view a corner. A second ``timing()`` group of the same type beside
the first was dropped by the timer: with a copy of ``pcs_data[204]``'s arc
lowered by 50 ps, a top session on the view read min and max as before
(371.3 and 372.3 ps). With a ``when`` condition on the copy, the timer kept
both arcs, and min analysis took the lower (321.3 ps) and max analysis the
higher (372.3 ps).

The views scripts (``flow/scripts/views_arcs.tcl``, at commit ``e674fd5``)
now give each clocked output a second arc, whose delay and transition tables
are lowered by that output's gap between max and min arrival and slew,
measured at each load of the table with derates taken off, with
``when : "core_clk"`` (the related pin, high at each edge that the arc
launches from). ``tests/test_views_arcs.py`` checks the copy on a small
Liberty text and fails on an output with two clocked arcs and on an arc
without a fall table. The largest gaps over the 741 clocked outputs of the
tile: 18.8 ps at FF, 25.8 ps at TT, 38.6 ps at SS. The top's views got the
same arcs, and since commit ``baed041`` also the tile's 100 ps input slew
limit, on setup arcs taken at that slew.

The top on the fixed views
--------------------------

The tile's stages were those of the release build (their inputs unchanged,
so every stage stamp matched); the top was built again from its scan stage
on 11 threads at commit ``e674fd5`` (views at ``baed041``):

* Tree stage: 5,653 hold buffers, against 1,422 in the release build. The
  tiles' 4,224 ``pcs_data`` outputs now read their fast arcs, and nearly
  each needs one buffer at the top. Setup +13.6 ps at SS, hold +7.7 ps at FF,
  on the estimates.
* Route stage: no overflow, 1 router violation; on the extracted wires setup
  -5.2 ps at SS (``mem_port[0]_reg`` to ``u_ram2.u_macro/we_in``, a path
  through six hold buffers) and hold -47.1 ps at FF (generator inputs into
  tile 2, as in the release build's -39.7 ps).
* ECO stage: the tiles' clock balance added 4 delay buffers; the hold
  repair reached its buffer limit (RSZ-0060) after 3,946 buffers, and its
  second call placed 626 more. After the whole level was routed again:
  setup -56.3 ps at SS, hold -2.5 ps at FF at ``u_ram4``'s address pins from
  ``u_arbiter.fetch_port[0]_reg``. The ``vt`` stage swapped 10 cells to SLVT
  for setup +18.1 ps.

Flat timing on that build (``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Top to tile
     - Tile to top
     - Tile to tile
     - Worst
   * - func, SS, setup
     - +33.1 ps
     - +350.3 ps
     - +236.6 ps
     - +14.8 ps
   * - func, FF, hold
     - +20.5 ps
     - **+8.7 ps** (release build: -6.2 ps)
     - +26.1 ps
     - -2.5 ps, 6 paths into ``u_ram4``
   * - shift, SS, setup
     - +4,498.5 ps
     - +4,783.5 ps
     - +9,236.6 ps
     - +323.7 ps
   * - shift, FF, hold
     - +20.5 ps
     - +8.7 ps
     - +26.1 ps
     - -2.5 ps, the same 6 paths

Every path across the tiles' boundary now passes, so the views' fix closed
the flat miss at its cause. The top's sign-off on that build read the same
last miss (SIGNOFF FAIL fei_top on slack alone, hold -2.484 ps at FF; 28
checks passed, IR and power among them, 332.17 mW), so on the fixed views
the top's own timing and flat timing agree.

The memories' hold
------------------

The ECO's repair had left the six ``u_ram4`` pins at +8.0 ps on its
estimates; the routed level read them 10.5 ps worse, while every other
endpoint stayed at +7.8 ps or more (the other memory pins next, at +1.6 to
+4.4 ps). The ECO routes the whole level again after its repair (see the
ECO stage's comments), so the repair now reads each memory's clock pin with
12 ps more hold uncertainty (``flow/fei_top/eco_clock.tcl``, commit
``f780225``): ``set_clock_uncertainty -hold 22`` on the eight memory clock
pins, which a session showed to replace the clock's 10 ps there, not add to
it. The ECO, ``vt`` and final stages ran again on the same route stage:

.. list-table::
   :header-rows: 1

   * - Top
     - Without the guard
     - With the guard
   * - ECO after the route, setup at SS
     - -56.3 ps
     - -37.4 ps
   * - after the ``vt`` stage, setup at SS
     - +18.1 ps (10 cells to SLVT)
     - +18.8 ps (20 cells to SLVT)
   * - hold at FF
     - -2.5 ps (``u_ram4`` address)
     - +0.5 ps (``u_head.scratch[23]_reg`` to ``mem_wdata[55]_reg``)

The ECO's own report after the route reads the memory pins with the guard
still set, so its hold figure there is 12 ps tighter than sign-off's; the
``vt`` and final stages read the constraints alone.

The build at f780225
--------------------

``make signoff NUM_THREADS=11 SIDE_JOBS=4 SIGNOFF_RECORD=1`` at commit
``f780225``, in the build folder that held the release build and the top
above. Every flow stage was up to date by its content stamp: the tile's
stages are the release build's (built from a clean checkout of ``9a2b601``,
whose tile inputs are unchanged), the top's scan to route stages those of the
rebuild above, and its ECO, ``vt`` and final stages those of the run with the
guard, all on 11 threads. This is not a build from a clean checkout, and
``signoff run --release`` was not run on it.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - sign-off of the tile
     - SIGNOFF PASS fei_tile, 27 passed, the release build's figures (setup
       +14.5 ps at SS, hold +2.2 ps at FF)
   * - sign-off of the top
     - SIGNOFF PASS fei_top, 29 passed: setup +18.8 ps at SS
       (``mem_write_reg`` to ``u_tile0/ring_fwd_in_data[0]``), hold +0.48 ps
       at FF (``u_head.scratch[23]_reg`` to ``mem_wdata[55]_reg``), output
       hold +10.9 ps at FF (``u_tile4/pcs_data[401]`` to ``pcs4_data[401]``),
       port skew 30.0 ps at SS, clock slew 28.5 ps at TT, IR 0.908% on VDD
       and 1.234% on VSS, 332.2 mW at TT, 4,086 cells as ``signoff`` counts
       them, coverage 100% of lines and 99.3% of branches, mutants 27 of 30
       and 20 of 20
   * - flat timing
     - func: setup +14.8 ps at SS, hold +0.5 ps at FF (top to tile +19.0,
       tile to top +10.2, tile to tile +26.1 ps); shift: setup +325.3 ps at
       SS, hold +0.5 ps at FF; 0 violations
   * - reset and scan shift simulations
     - pass; 208 chains, 836 shift cycles, 95,930 bits, 0 mismatching
   * - views, pin order check, insertion delays
     - pass; the top's views carry min-delay arcs up to 26.7 ps (FF), 35.4
       ps (TT) and 50.5 ps (SS) below their max-delay arcs
   * - measurements
     - every one passes but the tile's utilization (53.0%): SLVT 4.01% and
       1.50%, channels 10.368 um, gated flops 99.7% and 86.0%, memory
       enables 0 idle and 0.066%, idle power 11.1%, partial power 26.4%, IR
       sum 1.873% at 1.25 times full load

The top now has 26,815 cells (taps and fill aside) against 19,894 in the
release build and 78.9% utilization: most of the difference is the hold
buffers on the 4,224 ``pcs_data`` outputs that the fast arcs brought out.
Its worst hold, +0.5 ps at a scratch register of the head, is the thinnest
margin of the design and stays listed as a weakness.

.. image:: img/fei_top_route.png
   :alt: the routed top of the build at f780225, one colour a metal layer
