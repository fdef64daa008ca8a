Tile through clock tree, routing and GDS
========================================

First pass of the tile from its placed database through scan stitching, the
clock tree, timing repair at SS and FF, global and detailed routing, fill and
GDS (``make tile-final``, six threads). This is not a sign-off: it finds the
classes of violation that the next pass has to close.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Figures
   * - stitch
     - 47 s
     - 1.2 GB
     - 9,087 flops in 24 chains of 378 to 379, all on ``core_clk``
   * - cts
     - 504 s
     - 2.5 GB
     - setup -9.0 ps at SS, hold -26.2 ps (TNS -197 ps) at FF, 8,020 hold
       buffers, utilization 56.0%
   * - route
     - 2,375 s
     - 12.1 GB
     - no global-route overflow, setup +7.1 ps, hold +1.7 ps, 17,949 router
       violations at the first pass and 0 at the end; 60,422 cells,
       9,127 um2, 56.2%
   * - final
     - 171 s
     - 2.5 GB
     - fill, final netlist and GDS streamed by KLayout with no warning

The tree builder over-delayed the registers behind fewer clock gates by 60 to
120 ps while balancing them with the registers behind the root and stage
gates, so the clock-tree script shortens its delay-buffer chains afterwards
(45 buffers from 20 chains). Register skew fell from 177 to 96 ps at SS and
from 120 to 54 ps at FF. Insertion delay is 446 to 548 ps at SS (mean 514)
and 268 to 327 ps at FF (mean 299).

``signoff run signoff/fei_tile.toml --only timing,layout`` on the final
database, as far as it ran::

    PASS  placement, parasitics, corners, grid, routing (6 of 6)
    N/A   antenna, macros
    FAIL  slack: hold at FF -5.6 ps, sched_in_entry[0] to
          sched_out_entry[0]_reg/D, 13 of 18,317 endpoints, 46.6 ps in all
    FAIL  electrical: slew at 32 to 41 pins, worst u_plan_gate/SE 394 ps
          against 320 ps, on the scan_en tree into the clock gates

The run was stopped before clocks, sdc, constrained, exceptions, power and ir
reported.

Causes and next fixes: hold repair in the flow runs on estimated parasitics
and its own extracted figures in a two-corner session do not match sign-off
(the flow's final report read -65 ps of hold where sign-off read -5.6 ps), so
the next pass repairs hold on parasitics extracted one corner at a time. The
``scan_en`` tree is built with case analysis lifted, but its branches into
the clock gates' test enables were left long; it needs its own buffering. The
registers on the tile-to-tile ports clock about 45 ps after the mean at FF,
which the clocks check may reject. The tree builder's dummy loads are still in
the netlist.

Not checked: the stitch stage's own checks (one clock domain, 400 flops a
chain, no synchronizer first stage) were never seen to fail on a bad input;
the top has not been taken past placement; the tile's views for the top still
come from the placed database.
