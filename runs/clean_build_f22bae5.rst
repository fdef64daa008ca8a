Clean build at f22bae5
======================

One ``make signoff NUM_THREADS=11 SIDE_JOBS=4 SIGNOFF_RECORD=1`` ran in a
fresh clone of the repository at commit ``f22bae5``, whose build folder
started empty. Every step ran inside the sign-off driver
(``scripts/signoff_all.sh``), and no file of the clone changed; the figures
that ``--record`` wrote to ``runs/signoff.csv`` equal those already
committed.

Beside the run, and on other files, the sign-off checks of the new tests for
mutants 108 and 24 ran on two or three cores, with short Verilator builds
(run record *Mutants and coverage*). They slowed the top's tree and route
stages (1,482 and 3,303 s, against 918 and 2,482 s in the build at
``f780225``). Every stage pins its thread count, so the results do not
depend on the load.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - tile flow, ``make tile-final tile-views``
     - passed
     - 4,267
   * - tile sign-off, ``signoff run signoff/fei_tile.toml --record``
     - SIGNOFF PASS fei_tile, 27 passed
     - 1,985
   * - top flow, ``make top-final``
     - passed
     - 7,952
   * - reset simulation, ``make reset-sim``
     - passed
     - 27
   * - hand-off views, ``make views``
     - passed
     - 486
   * - pin order, ``make pin-order-check``
     - passed, files equal to ``handoff/pins``
     - 4
   * - flat timing, ``make flat-timing``
     - passed: setup +14.8 ps at SS, hold +0.5 ps at FF, 0 violations in
       either mode
     - 1,619
   * - scan shift simulation, ``make scan-sim``
     - passed
     - 1,719
   * - insertion delays, ``make insertion``
     - passed
     - 844
   * - top sign-off, ``signoff run signoff/fei_top.toml --record``
     - SIGNOFF PASS fei_top, 29 passed
     - 2,862
   * - measurements, ``make measure``
     - failed on the tile's utilization only (53.0% against 52%)
     - 3,809

The run ended with ``signoff_all: 1 steps failed`` (the measurements), after
about 5 h 20 min. Every measurement line equals the build at ``f780225``'s:
SLVT 4.01% and 1.50%, channels 10.368 um, gated flops 99.7% and 86.0%,
schedule enables 0 idle and 0.066% at full load, idle power 11.1% and partial
26.4% of full load, IR summed at 1.25 times full load 1.873%.

The build repeats
-----------------

Every report that the flow wrote (86 files under ``fei_tile/reports`` and
``fei_top/reports``) is byte for byte the same as in the build at
``f780225``, and so are both final netlists. The two GDS files differ only
in the dates of their library and structure records. The route stages read
the same figures. The tile's route stage and the top's ECO stage, in this
build and in the build at ``f780225``::

                                             global   repaired  extracted
    setup wns at SS (ps)                      -36.8        5.8      -18.4
    hold wns at FF (ps)                       -14.8        5.6       -1.2

                                         before      after
    hold wns at FF (ps)                   -47.1        0.5
    nets rerouted                          8844
    detailed route violations                 0

The figures of the build at ``f780225`` (run record *Min-delay arcs in the
timing views*) therefore stand for this build, now from a clean checkout:

.. list-table::
   :header-rows: 1

   * - Item
     - ``fei_tile``
     - ``fei_top``
   * - verdict
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 29 passed
   * - setup at SS
     - +14.5 ps
     - +18.8 ps
   * - hold at FF
     - +2.2 ps
     - +0.48 ps
   * - cells after synthesis
     - 50,309 (46,714 buffers and ties aside)
     - 4,439 (4,086 buffers and ties aside)
   * - cell area
     - 8,889.4 um2
     - 2,713.2 um2
   * - power at TT, full load
     - 37.578 mW
     - 332.16 mW

Open and not run
----------------

The tile's utilization stays at 53.0% against 52%, the only measurement
that misses (run record *Tile utilization: three attempts*).

Release bars
------------

Once the records had landed, the clone was brought to ``8731136``, whose
flow inputs are those of ``f22bae5``, and ``signoff run --release`` ran on
the same build folder (tile on 4 cores, top on 11, side by side). It gave
**SIGNOFF PASS fei_tile** (28 passed) and **SIGNOFF PASS fei_top** (30
passed), with the same figures as above. At a release only each level's own
bench counts, so the tile's mutant 108 survives there (control 18 of 20,
bar 14) and its survivors are 103 and 108.

Later commits
-------------

The benches, the tile's sign-off configuration and the documents changed
after ``f22bae5`` (the tests for mutants 108 and 24), and the flow's inputs
did not, so this build stands for the later commits' layouts. The checks of
the new benches are given in run record *Mutants and coverage*.
