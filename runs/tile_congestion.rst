Tile ECO global route congestion
================================

In the fourth clean build the tile's ECO stopped in its incremental global
route on congestion (GRT-0232), at 52% utilization, and routed the whole
tile again. The stop was reproduced on that build's routed tile with the
ECO's own repair and the functional SDC of the build's commit, whose
generator input budget is 500 ps. The repair came out as in the
build, with 452 hold buffers, one slew buffer and 2,859 nets on a changed
cell, whose wires were taken off before the route. Every session ran
OpenROAD on 4 threads or fewer.

The stop
--------

The incremental route started on 2,581 nets, pulled in more nets around its
overflow for 32 rounds (about 12 minutes) and ended::

    [INFO GRT-0009] rerouting 2581 nets.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

No congestion table or report file is written on this error. The gcell grid
read back from the database after the stop shows 71 tracks of overflow in 59
gcells (M3 18, M5 12, M6 12, M2 11, M4 6), all within x 57.0 to 68.4 um and
y 0 to 3.4 um, under the generator pins from ``gen_data[380]`` to
``gen_data[455]``. After the stop no net had a wire left, which is why the
ECO's fallback found nothing to take off.

Where the capacity went
-----------------------

The route stage's whole global route of the same tile has no overflow (M3,
the busiest layer, at 54.1% of its derated capacity). The table gives the
share of tracks taken by wires, blockages and the layer adjustment, and the
share of gcells with no track left. The band along the
south edge is the fullest region of the tile on M2 and M3 even then.

.. list-table:: South band (y below 4.6 um) against the rest of the core
   :header-rows: 1

   * - State
     - Region
     - M2
     - M3
     - M4
     - M5
   * - route stage, whole global route
     - south band
     - 73% (28% full)
     - 64% (11% full)
     - 54% (4% full)
     - 39% (0% full)
   * - route stage, whole global route
     - core
     - 66% (8% full)
     - 68% (7% full)
     - 37% (0% full)
     - 52% (2% full)
   * - ECO start, detailed wires
     - south band
     - 74% (11% full)
     - 71% (12% full)
     - 67% (10% full)
     - 44% (0% full)
   * - ECO start, detailed wires
     - core
     - 72% (4% full)
     - 72% (6% full)
     - 45% (1% full)
     - 50% (0% full)

On a routed tile the global router counts every shape of every standing wire
as an obstruction over whole tracks, which takes more capacity than the same
nets used in the global route (with the changed nets already off, M2 loses
268,278 tracks against a demand of 160,901 in the global route, and M4
129,007 against 64,231). The route stage's layer adjustment of 0.25 is kept
in the database and held back again on top of that. At the ECO's start the
incremental route has 220,956 tracks on M2 and 245,832 on M3, against
425,288 and 600,019 for the route stage's whole route. In the south band a
tenth of the gcells on M2, M3 and M4 have no track left before the ECO adds
anything, and the least free capacity lies at x 54 to 66 um, where the route
stopped. The hold repair puts 317 of its 453 new cells within 5 um of the
south edge (57 of them under the stopped region), since the generator inputs
are the paths it buffers.

.. image:: img/fei_tile_congestion.png

The picture shows the tile on M3 at the ECO's start (left) and the lowest 20
gcell rows on M2 to M5 (right, bottom strip M5), coloured from white (free)
to red (full). Purple marks the gcells that overflow at the stop, black the
ECO's new cells.

Fix
---

The ECO sets the layer adjustment of the signal layers to 0 before it starts
the incremental route. The standing wires already hold their tracks, so the
25% that the route stage held back for a route from the placement is not
held back a second time. The repair and the route are otherwise unchanged,
and a route that stops still falls back to the whole route under the route
stage's adjustment.

.. list-table:: Route of the changed nets after the same repair
   :header-rows: 1

   * - Route
     - Overflow
     - Nets routed
     - Runtime
     - Nets keeping wires
   * - incremental, adjustment 0.25 kept (as built)
     - GRT-0232 after 32 rounds (71 at the stop)
     - 2,581 and more
     - about 12 min
     - 0
   * - incremental, 0.25 kept, ``-allow_congestion``
     - 69 (M2 15, M3 21, M4 6, M5 18, M6 9)
     - 2,581
     - 23 s
     - 0
   * - incremental, adjustment 0 (the fix)
     - 0
     - 2,581
     - 1 s
     - 0
   * - whole route of the nets without wires, 0.25 kept
     - 0 on every layer
     - 2,859
     - 10 s
     - 52,725

Whichever way it passes, the incremental route leaves no net with its wires,
so the detailed route that follows routes the whole tile on the old guides
and the 2,581 new ones. A whole global route of the nets left without wires
(last row) kept the other wires and gave every net a guide, but the detailed
router started from those wires stopped in its first iteration on a pin it
found no access to::

    [ERROR DRT-1231] Pin datapath.g_stage\[3\].u_stage.in_lanes\[502\]_reg/SE does not have access point

so that route is not proposed. The repair varies slightly with the thread
count (2,859 to 2,865 changed nets), so the counts differ by a few nets
between runs. The repair is the same in every row, so the timing going into
the route does not move: setup +10.8 ps at SS and hold +6.0 ps at FF on the
resizer's estimate.

Not checked
-----------

The ECO stage itself has not been run with the change, so its report, the
final stage, the views and sign-off of a tile built this way are unchecked.
On the reproduced ECO, the incremental route with adjustment 0 was run again
on 4 threads (0 overflow, 2 s, every net with a guide), and the detailed
route after it was started. Its first iteration ended with 19,504
violations, against 20,852 in the first iteration of the build's fallback
route, which reached 0. That route was stopped halfway through its second
iteration, when the session reached 11.9 GB, so whether it converges, and
the timing on its extracted wires, are not known.
The top holds the hardened tiles, so its ECO still routes every net again
and is not affected. The route stage's layer adjustment was not changed,
and a route stage that leaves more room in the south band was not tried.
