Tile to GDS at RTL freeze
=========================

Second pass of the tile through every stage, from the frozen RTL (commit
``a8365b2``, which counts all eight start blocks of a word) to GDS, with
``make tile-final tile-views NUM_THREADS=8``, at the outline of
85.104 x 212.76 um. Scan chains are now stitched within each clock gate's
group, the tree stage moves early port registers later, and an ECO stage on
extracted parasitics follows routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Figures
   * - synth
     - 111 s
     - 0.3 GB
     - 49,502 cells
   * - place
     - 618 s
     - 1.7 GB
     - utilization 45.7%, setup +28.4 ps at SS
   * - stitch
     - 78 s
     - 1.3 GB
     - 9,105 flops in 24 chains of 379, all on ``core_clk``
   * - cts
     - 770 s
     - 2.5 GB
     - 4,185 hold buffers (8,020 in the first pass), setup -3.3 ps, hold
       +4.7 ps, utilization 50.3%
   * - route
     - 3,521 s
     - 12.4 GB
     - no overflow, 0 router violations; extracted setup -2.3 ps, hold -2.8 ps
   * - eco
     - 2,993 s
     - 12.6 GB
     - setup +5.2 ps, hold +1.1 ps, no slew violation, 275 nets rerouted,
       0 router violations
   * - final
     - 352 s
     - 3.3 GB
     - 55,880 cells, 8,815.5 um2 with taps, 50.5%; GDS streamed without a
       warning
   * - views
     - 72 to 77 s a corner
     - 1.1 GB
     - LEF and SS, TT and FF Liberty, each corner in a session of its own

Insertion delay is 451 to 572 ps at SS (mean 488) and 262 to 325 ps at FF
(mean 284). No port register was more than 42 ps ahead of the mean, so none
got delay buffers; the late ones are below.

Before this pass, the same flow ran on the RTL that saturated the start
count, to the routed database, and its final (finished from the routed
database without the ECO) went through a whole ``signoff`` run
(``build/signoff/fei_tile_pass0``, 77 minutes on 3 cores). It passed lock,
size, design, lvs, grid, crossings, equiv, placement, parasitics, corners,
power, routing, bench, ir, coverage, drc, exceptions, constrained and sdc,
and failed:

* gatesim and rtl, as expected on a layout older than the RTL (the bench's
  word of eight start blocks, 111 registers' next states);
* structure, for the two constant slot-field outputs, now listed under
  ``[[allow]]``;
* slack (setup -24.3 ps into ``datapath.s0_is_control[5]`` from
  ``gen_data[387]``, hold -5.9 ps) and electrical (23 to 30 pins over the
  0.32 ns slew limit on the scan enable tree), which the ECO stage removes;
* clocks: port skew 105 ps at SS (``sched_out_entry`` registers 570 ps
  against a mean of 464 ps, 110 of 1,354 port registers over 50 ps) and clock
  slew of 88.6 ps at four clock pins at TT;
* record, since runs/signoff.csv had no row yet.

Flat timing of that tile alone (``make flat-timing FLAT_DESIGN=fei_tile``)
read setup -24.2 ps and hold -5.9 ps, the sign-off figures to 0.1 ps.

.. image:: img/fei_tile_place.png

Sign-off of the frozen tile
---------------------------

``signoff run signoff/fei_tile.toml -j 8 --record`` on this pass's final
database (35 minutes, ``build/signoff/fei_tile``): 23 checks passed,
including bench, gatesim, equiv, rtl, mutants (tile draw), coverage, lvs,
drc, routing, electrical, power, crossings and sdc. Three failed, and stand
in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Where
   * - ir
     - VSS 0.412% (at most 0.4%), VDD passes
     - clock gate roots of ``u_apply`` lane 3, at 35.8 mW
   * - slack
     - output setup -0.4 ps (2 of 740), hold -7.0 ps at FF (26 endpoints)
     - ``sched_out_entry[2]``; ``gen_data`` to ``datapath.s0_data``
   * - clocks
     - port skew 84 ps at SS (70 of 1,357 port registers over 50 ps), clock
       slew 77.3 ps at TT (12 pins over 60 ps)
     - ``sched_out_hop`` and ``sched_out_entry`` registers late;
       ``counters.ev_runts[1]_reg`` and others

Full-load power over the workload's window (6,412 to 9,326 ns) is 35.8 mW
at TT, against the plan's estimate of 21.5 mW a tile. Mutant survivors
(caught 30 of 30 and 18 of 20 control) are 103 (``s2_load`` stuck at 1,
equivalent at the ports) and 108 (tile 0's ring valid during reset, seen
only at its own ring port), as run record *Mutants and
coverage* gives.

The flow's ECO report read setup +5.2 ps and hold +1.1 ps where signoff
reads -0.4 ps and -7.0 ps, both on port paths. The difference has not been
traced yet.
