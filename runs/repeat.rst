Repeatable stages
=================

The first and second clean builds of ``make signoff NUM_THREADS=8`` read
setup -7.6 and -18.6 ps at SS on the tile's routed and extracted database.
The tile's stage inputs are the same at both commits (``da6ad17`` and
``de1700f`` change only the ECO stage, the tile's views and the top), but
each build ran every stage anew in a clone of its own, so the route stages
did not start from the same tree checkpoint. The fourth build is a cleaner
case. It reran the route stage on the second build's tree checkpoint, and
its extra repair rounds did not run (the log has no repair round line), yet
it read -13.3 ps where the second build read -18.6 ps.

.. list-table:: The tile's route stage in the clean builds, eight threads
   :header-rows: 1

   * - Build
     - Tree checkpoint
     - Extracted setup at SS (ps)
     - Extracted hold at FF (ps)
   * - first, ``da6ad17``
     - its own
     - -7.6
     - -9.5
   * - second, ``de1700f``
     - its own
     - -18.6
     - -8.3
   * - fourth, ``02288c5``
     - the second build's
     - -13.3
     - -8.4

Where the runs part
-------------------

Every tile stage from synthesis to the end of the route stage's global
route was run twice at four threads, with the flow of ``f410ad2`` in a
build folder of its own. Each run started from the clean build's
checkpoint of the stage before, and ``f410ad2`` gives the same stage
stamps as that build, so both runs of a stage saw exactly the clean
build's inputs. The route stage was cut after its global route, at the
point where it writes ``route.global.odb``. The outputs were compared
byte for byte. In the tree and route stages, every instance's master,
origin and orientation was also written out just before and just after
``optimize_mirroring``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Two runs at four threads
   * - synthesis
     - identical netlists, and identical to the clean build's netlist from
       eight threads
   * - scan swap, floorplan, pins, power grid
     - identical checkpoints, also identical to the clean build's
   * - placement
     - identical checkpoints, both with 14,559 cells mirrored
   * - scan stitch
     - identical checkpoints, also identical to the clean build's
   * - tree
     - identical up to ``optimize_mirroring``, which mirrored 17,489 and
       17,490 cells, so the checkpoints differ
   * - route, to the global route
     - identical up to ``optimize_mirroring``, which mirrored 17,649 and
       17,648 cells, so the checkpoints differ

The tool's lines in the two tree runs::

    [INFO DPL-0020] Mirrored 17489 instances
    [INFO DPL-0022] HPWL after           349421.2 u

    [INFO DPL-0020] Mirrored 17490 instances
    [INFO DPL-0022] HPWL after           349421.3 u

Three cells differ between the two runs of each stage, all in orientation
alone: ``pcs_data[240]_reg``, ``hold6658`` and ``hold6865`` after the
tree, and ``pcs_data[240]_reg``, ``hold6658`` and ``hold6871`` after the
global route. The global route's figures came out the same in both runs
(setup -4.6 ps at SS, hold -1.7 ps at FF, as in the fourth build), but
the detailed router starts from different pin positions in each. The
clean build's placement checkpoint, written at eight threads, differs
from the two runs at four threads in five bytes. This was not traced,
because the stitch checkpoints made from all three are identical.

Cause
-----

In the OpenROAD source, ``optimize_mirroring`` collects the nets in a hash
map keyed by the net's address. It then sorts them by half-perimeter with
an unstable sort and visits the cells on each net's bounding box in that
order, mirroring a cell whenever that does not lengthen its nets. Nets of
equal length are therefore visited in an order set by where they lie in
memory, and the first of two cells on a shared net decides whether the
second is mirrored. Five sessions that only read the clean stitch
checkpoint and mirrored it gave the same 14,684 cells (two of them with
address randomization off). So the order moved within the longer tree and
route sessions, but not between fresh sessions that do nothing else. The installed build's source was not at hand, so this
mechanism is read from the public source, not confirmed in the binary.

Fix
---

``optimize_mirroring`` is removed from the place, tree, route and ECO
stages of both levels. Without it, the tree stage and the route stage up
to its global route repeated byte for byte, so no other command in them
varies between runs.

.. list-table:: Two runs of each stage from the same input, four threads
   :header-rows: 1

   * - Stage
     - With ``optimize_mirroring``
     - Without
   * - tree checkpoint
     - differs (17,489 and 17,490 cells mirrored)
     - identical
   * - tree stage, setup at SS and hold at FF, estimated
     - -8.3 ps, +6.0 ps in both
     - -7.5 ps, +7.6 ps in both
   * - global route checkpoint
     - differs (17,649 and 17,648 cells mirrored)
     - identical
   * - global route, setup at SS and hold at FF
     - -4.6 ps, -1.7 ps in both
     - +8.0 ps, +8.0 ps in both

The pass shortened the tile's half-perimeter wirelength by 1.2% at
placement (3,560 um) and by 1.3% at the tree stage (4,479 um). In the
route stage it ran after the repair, and it moved pins that the repair had
sized and buffered for. Without it, the global route kept the repair's
margins (setup and hold both at +8.0 ps, where the pass had left -4.6 and
-1.7 ps). This comes from one pair of runs on one tree checkpoint. The
change reruns both levels from placement.

Not checked
-----------

The detailed route, extraction, ECO and final stages were not repeated, so
the fix is shown to make the stages repeat only up to the global route. A
repeat of the route stage to its extracted figures takes about 40 minutes
a run at four threads and was not run. The top's stages and the tile's
views were not repeated, and no run at eight threads was made, so
repeatability at the build's own thread count rests on the four-thread
runs. The first and second builds' own tree checkpoints no longer exist,
so it is inferred, not shown, that the mirroring parted those two builds.
The place stage without the pass, and the tile's timing after detailed
routing without it, have not been run.
