Release build at 9a2b601
========================

The release build is one ``make signoff NUM_THREADS=11 SIDE_JOBS=4
SIGNOFF_RECORD=1`` in a clone of the repository at commit ``9a2b601``, whose
build folder started empty. It ran every step of the sign-off driver
(``scripts/signoff_all.sh``) to the end, with no stage run outside it and no
file changed in the clone. The files that the run reads (RTL, bench,
constraints, flow, sign-off configuration, measurement scripts and the
committed pin order) are the same at the release tag; the commits after
``9a2b601`` change only the documents, the run records, the figures that
the run wrote to ``runs/signoff.csv`` and the project's own rows of
``signoff/pending``.

An earlier attempt at ``34b616d`` (the same flow inputs but for the views'
notes text) ran the tile's flow and sign-off and the top's flow with the
same figures as below, and was cut off by a machine restart during the top's
sign-off; nothing of it is used here.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - tile flow, ``make tile-final tile-views``
     - passed
     - 3,700
   * - tile sign-off, ``signoff run signoff/fei_tile.toml --record``
     - SIGNOFF PASS fei_tile
     - 1,417
   * - top flow, ``make top-final``
     - passed
     - 6,292
   * - reset simulation, ``make reset-sim``
     - passed
     - 30
   * - hand-off views, ``make views``
     - passed
     - 374
   * - pin order, ``make pin-order-check``
     - passed, files equal to ``handoff/pins``
     - 5
   * - flat timing, ``make flat-timing``
     - failed: hold -6.2 ps at FF (below)
     - 1,480
   * - scan shift simulation, ``make scan-sim``
     - passed: 208 chains, 836 shift cycles, 95,930 bits, 0 mismatching
     - 1,560
   * - insertion delays, ``make insertion``
     - passed
     - 837
   * - top sign-off, ``signoff run signoff/fei_top.toml --record``
     - SIGNOFF PASS fei_top
     - 2,722
   * - measurements, ``make measure``
     - failed on the tile's utilization only (53.0% against 52%)
     - 3,175

The run ended with ``signoff_all: 2 steps failed`` (flat timing and the
measurements). The top's sign-off, flat timing, the simulations, the views
and the pin order check ran side by side once the top's flow had ended.

The tile
--------

The tile's route stage read setup -18.4 ps at SS and hold -1.2 ps at FF on
its extracted wires, with no global-route overflow and no router
violations. Its ECO stage, on the routed database, read::

    eco repaired: setup 20.1 ps at SS, hold 6.0 ps at FF, 0 slew violations, on the estimates

and after its incremental route of 859 nets, on the extracted wires:

.. list-table::
   :header-rows: 1

   * - Tile ECO
     - Before
     - After
   * - setup at SS
     - -18.4 ps
     - +14.8 ps
   * - hold at FF
     - -1.2 ps
     - +2.2 ps
   * - slew violations
     - 0
     - 0
   * - router violations
     - 0
     - 0

These equal the figures of the sign-off build at ``99d5cd2`` (8 threads) to
the tenth of a picosecond, here at 11 threads; the tile's flow inputs did not
change between the two. The final tile has 56,348 cells
(53.0% utilization), 9,634 scan flops in 25 chains of 385 or 386, register
insertion of 491.5 to 625.9 ps at SS (mean 554.9) and 280.9 to 362.2 ps at
FF (mean 318.6), by the flow's final report.

The tile's views (``make tile-views``, one corner a session) took the
derates on 1,462 setup and hold arcs of its 731 data inputs, setup arcs at a
100 ps input slew, with corrections of up to 75.6 ps at SS, 59.1 ps at TT
and 46.3 ps at FF on setup and 46.9, 35.1 and 29.2 ps on hold.

``signoff run signoff/fei_tile.toml --record`` gave **SIGNOFF PASS
fei_tile**, 26 checks passed:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup, func, SS
     - +14.5 ps, ``sched_out_hop[2]_reg`` to its output port (register to
       register +14.8 ps)
   * - hold, func and shift, FF
     - +2.2 ps, ``datapath.s0_data[80]_reg`` to ``datapath.s1_raw[80]_reg``
   * - port skew at SS, TT, FF
     - 47.6, 35.0, 29.7 ps (limit 50), 1,290 port registers
   * - clock slew at TT
     - 29.3 ps (limit 60)
   * - slew and capacitance
     - 0 pins over at every corner in both modes (worst 258.6 ps at SS)
   * - static drop
     - VDD 0.262%, VSS 0.264% (share 0.4%)
   * - cells
     - 46,714 after synthesis, buffers and ties aside (50,000 planned,
       75,000 at most)
   * - power at TT, full load
     - 37.578 mW
   * - bench
     - 100% of words, latency 11 cycles
   * - coverage
     - lines 100% (943), branches 99.4% (338 of 340)
   * - mutants
     - 30 of 30 caught, control 18 of 20 (90%)
   * - drc, lvs, equivalence, gate-level simulation
     - passed

The top
-------

The top was built on the tile's corrected views. Its tree stage read setup
+13.6 ps at SS and hold +7.7 ps at FF on the estimates, with 1,422 hold
buffers. The route stage ended with no overflow and 0 router violations, and
read on the extracted wires setup +22.5 ps at SS and hold -39.7 ps at FF, on
the generator inputs of the tiles, whose hold arcs now carry the tile's
derates. The ECO stage then balanced the tiles' clock again::

    eco clock: hold -39.7 ps into the tiles, 39.6 ps out of them, setup 127.1 ps into them; a chain buffer 18.4 ps at SS and 10.2 ps at FF; +4 buffers for a worst of -1.3 ps

and inserted 2,795 hold buffers at 2,156 endpoints before rerouting 5,664
nets:

.. list-table::
   :header-rows: 1

   * - Top ECO
     - Before
     - After
   * - setup at SS
     - +22.5 ps
     - +35.1 ps
   * - hold at FF
     - -39.7 ps
     - +0.1 ps
   * - hold at SS
     - +3.2 ps
     - +7.6 ps
   * - slew violations
     - 0
     - 0
   * - router violations
     - 0
     - 0

The ``vt`` stage swapped no cell. The final top has 19,894 cells (78.7%
utilization), 886 scan flops in eight chains (five of 117 on ``core_clk``,
100, 100 and 101 on ``ring_clk``), and register insertion of 265.6 to
1,059.6 ps at SS.

``signoff run signoff/fei_top.toml --record`` gave **SIGNOFF PASS fei_top**,
28 checks passed:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup, func, SS
     - +35.1 ps
   * - hold, func, FF
     - +0.08 ps, ``u_arbiter.fetch_port[0]_reg`` to ``u_ram4.u_macro``
       ``addr_in[4]``; output hold +12.9 ps, ``u_tile4/scan_out[19]`` to
       ``scan_out[119]``
   * - port skew of ``core_clk`` at SS, TT, FF
     - 30.5, 23.3, 19.5 ps (limit 50), 12 port registers
   * - clock slew at TT
     - 32.3 ps (limit 60)
   * - static drop
     - VDD 0.918%, VSS 1.246% (share 2.0%), both at ``delaybuf_8_core_clk``
   * - cells
     - 4,086 after synthesis, buffers and ties aside (10,000 planned)
   * - power at TT, full load
     - 330.6 mW with the memories by their Liberty
   * - coverage
     - lines 100% (1,158), branches 99.3% (425 of 428)
   * - mutants
     - 27 of 30 caught (90%), control 20 of 20
   * - drc, lvs, equivalence, gate-level simulation, levels
     - passed

Release runs
------------

``signoff run --release`` was run once on each level, in the same clone on
the same build, each into a folder of its own: **SIGNOFF PASS fei_tile**
with 27 checks passed (its record check compared the run's figures with those
that the recorded run had written, 18 of 18 equal), and **SIGNOFF PASS
fei_top** with 29 checks passed (record 19 of 19). Neither configuration
lists a ``[[fault]]``, so the release bars added no fault run. The lock was
not compared in the clone, which has no lock beside it; ``signoff lock`` in
the working checkout at the same files gave LOCK PASS.

Flat timing
-----------

``make flat-timing`` links both final netlists flat with their extracted
parasitics, one corner a session:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at FF
   * - func
     - +14.8 ps, 0 violations
     - -6.2 ps, 251 violations
   * - shift
     - +309.2 ps
     - -6.2 ps, 251 violations

Flat setup, -18.9 ps in the sign-off build at ``99d5cd2``, now passes: the
tile's views carry its derates on their input arcs (run record *The tile's
timing views against flat timing*), and the top closed setup on them. Flat
hold now misses on the paths out of the tiles to the top's ``pcs{k}_data``
outputs; the worst::

    u_tile4/pcs_data[204]_reg/CLK    445.3 ps (early)
    u_tile4/pcs_data[204]_reg/QN     473.4
    u_tile4/output821/Y              494.6
    output6685/Y                     511.5
    pcs4_data[204] (out)             512.6 arrival
    required (reference register 508.9 ps + 10.0 uncertainty, output delay 0)
                                     518.9     slack -6.2

The same path in the tile alone at FF, without derates, from its clock port:
the fastest path to ``pcs_data[204]`` takes 353.1 ps (a rising output) and
the slowest 371.9 ps (a falling one). The tile's FF model gives that output
one ``cell_rise`` table, 371.1 ps at its smallest load, so it holds the slow
figure for both, and the top times hold out of a tile about 18 ps (less the
derate) later than the tile's fastest path. The top's sign-off reads its
worst output hold at +12.9 ps, where flat timing reads -6.2 ps. This is the
cause that the figures point to; no view with the fast figures was written
and no top was timed on one in this build. The fix, a view whose output arcs
the top times hold with at the tile's fastest path (or a hold derate on the
tile's arcs from the views' own measurement), and the top's ECO on it, go to
the next build.

Measurements
------------

``make measure`` in the same run:

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
     - Verdict
   * - SLVT share
     - tile 4.01%, top 1.92%
     - pass
   * - tile utilization
     - 53.0% (target 52%)
     - miss
   * - top channels
     - 10.368 um (at most 12)
     - pass
   * - flops behind clock gates
     - tile 99.7% of 9,634, top 86.0% of 935
     - pass
   * - schedule memory enables
     - 0 idle, at most 0.066% of cycles at full load
     - pass
   * - idle power
     - 11.1% of full load (308.066 mW of standard cells)
     - pass
   * - partial-load power
     - 26.5% of full load
     - pass
   * - static drop, both levels at 1.25 times full load
     - 1.888%
     - pass

The power split is in the power analysis (Monreale-FEI power analysis).

Pictures
--------

``make pictures`` on the build drew ``runs/img/fei_tile_route.png`` and
``runs/img/fei_top_route.png``.

Known weaknesses
----------------

* Flat hold out of the tiles, above; the tile's utilization.
* The top's hold at FF has 0.08 ps of margin in its own sign-off, at a memory
  address pin; any change of the top's wires can break it.
* The top's views set no slew limit on its inputs.
* Mutants that survive: tile draw 103 and 108, top draw 3, 5 and 24 (run
  record *Mutants and coverage*); none has a better test yet.
* The ``vt`` stage could swap hold buffers, which then lose delay; it
  checks hold after each round and undoes a round that breaks it.
* The flow repeats code: the tile's ``eco_clock.tcl`` repeats parts of
  ``cts.tcl``, and ``cts.tcl``, ``route.tcl`` and ``finish.tcl`` share
  blocks of reporting (``duplicates`` lists them).

Not done in this build: a view with the tile's fast output arcs and a top
timed or repaired on it.
