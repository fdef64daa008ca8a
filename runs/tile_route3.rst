Tile to GDS at the frozen outline
=================================

Third pass of the tile through every stage to GDS, at the outline of
83.808 x 209.52 um that the specification derives from the frozen tile's
cell area, with ``make tile-views NUM_THREADS=8`` on the flow of commit
``2290fba`` (RTL unchanged since ``a8365b2``). New in this pass: M5 and M6
straps at 4.32 um, a buffer at the centroid of clock pins more than 30 um
from their driver, delay chains trimmed before the tree's last resizing,
late port registers taken off their delay buffers, and the ECO margins in a
file of the ECO stage's own (10 ps setup, 6 ps hold).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Figures
   * - synth
     - 80 s
     - 0.3 GB
     -
   * - place
     - 402 s
     - 1.7 GB
     - 48,948 cells, utilization 47.1%, setup +47.9 ps at SS; ``make
       check-tile`` passes
   * - stitch
     - 54 s
     - 1.3 GB
     - 9,105 flops in 24 chains of 379
   * - cts
     - 284 s
     - 2.4 GB
     - 3,764 hold buffers, utilization 51.7%, setup -8.3 ps at SS, hold
       +6.0 ps at FF
   * - route
     - 1,974 s
     - 12.7 GB
     - no overflow, 0 router violations; extracted setup -15.8 ps, hold
       -3.3 ps at FF, 30 slew violations
   * - eco
     - 1,777 s
     - 12.3 GB
     - 178 hold buffers, 1,911 nets rerouted, 0 router violations; setup
       +2.6 ps at SS, hold +4.7 ps at FF, no slew violation
   * - final
     - 209 s
     - 3.2 GB
     - 55,423 cells, 8,792.0 um2 with taps, utilization 51.9%
   * - views
     - 46 to 52 s a corner
     - 1.1 GB
     - LEF and SS, TT and FF Liberty, each corner in a session of its own

Insertion delay at the final database is 435.4 to 537.9 ps at SS (mean
484.6) and 252.3 to 317.0 ps at FF (mean 284.9).

A first ECO with 12 ps of hold margin found 2,458 endpoints under the
margin, inserted 2,520 hold buffers and stopped when its incremental global
route met congestion (GRT-0232); the pass above used 6 ps.

.. image:: img/fei_tile_place.png

Sign-off of the tile at the frozen outline
------------------------------------------

``signoff run signoff/fei_tile.toml -j 6 --record`` on this pass's final
database (``build/signoff/fei_tile``, 24 minutes). The check failures were
IR, clocks and slack, and for IR, clocks and output setup only because
their pending rows no longer had anything to cover: the tile now drops
0.254% (1.78 mV) at 36.0 mW of windowed full load against 0.4%, its port
skew is 49.2 ps and its worst clock slew 33.6 ps. Those rows were removed,
and a second whole run (``-j 4``, 33 minutes) ends::

    SIGNOFF OPEN fei_tile (not signed off): 25 passed; open: slack

Slack is open on hold alone: -3.4 ps at FF from ``gen_data[23]`` to
``datapath.s0_data[23]_reg`` (40 of 18,360 endpoints, both modes), where the
ECO report read +4.7 ps. Setup is +2.6 ps at SS. Both runs passed drc (0
violations), lvs, gatesim, equiv, rtl, bench, power, electrical, routing,
crossings, grid, sdc, exceptions, constrained and corners; mutants caught 30
of 30 and 18 of 20 control (survivors 103 and 108, as in
run record *Mutants and coverage*), coverage 100% of lines and 99.4% of
branches.

The project's own scripts on this database:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make measure-utilization``
     - 51.9% (8,713.5 um2 of cells and 78.5 um2 of taps in 16,930.5 um2):
       pass
   * - ``slvt_share.tcl`` on the tile
     - 4.56% of 55,423 cells: pass
   * - ``gated_flops.py`` on the tile
     - 99.7% of 9,105 flops: pass
   * - ``make measure-power`` (tile runs; the top had no final database)
     - workload 35.999 mW over 2,914 ns, idle 2.706 mW (7.5%), tile 0 loaded
       36.310 mW and disabled 0.505 mW over 3,165 ns of the partial run, so
       two loaded and six disabled tiles draw 26.3% of eight at full load:
       both pass
   * - ``make scan-sim SIM_LEVELS=fei_tile``
     - 24 chains of 379 or 380 flops, 10,671 bits compared, 0 mismatches
   * - ``make reset-sim``
     - 251,841 checks, 0 failures
