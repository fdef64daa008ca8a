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
