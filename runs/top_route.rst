Top to GDS, first pass
======================

The top from the frozen RTL through every stage, with
``make BUILD=... top-final NUM_THREADS=6`` on commit ``9edc8f1``. The tile's
views for this run were written from the frozen tile's tree-stage database
(one corner a session), since the routed tile came later; the sign-off run
reads the final views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Figures
   * - pdn
     - 215 s
     - 1.9 GB
     - M7 straps over the tiles, M8 and M9 meshes, 50 um bumps
   * - place
     - 316 s
     - 2.8 GB
     - 13,923 own cells, 8,889 port buffers; setup +77.2 ps at SS
   * - stitch
     - 193 s
     - 2.7 GB
     - the top's own chains, bits 192 to 199 of the scan ports
   * - cts
     - 1,075 s
     - 3.2 GB
     - 16 delay buffers, tiles' registers 17.9 ps ahead of the top's mean at
       SS; setup -33.8 ps, hold -6.2 ps at FF, 1,543 hold buffers
   * - route, global
     - 18 min
     - 
     - no overflow; after repair on global-route parasitics setup -15.0 ps
       (TNS -1.4 ns) and hold -5.7 ps, both on generator inputs
       (``gen7_data[222]`` into ``u_tile7``)

What limits the top is the generator inputs. The tile's input budget of
500 ps leaves 50 ps for the port buffer and the band wire to the tile pin,
and the tiles' registers lead the top's mean arrival by 15 ps so that those
inputs keep hold. Repair at global route resized 2,184 cells (733 to a faster
threshold) and left the worst bit at -19.9 ps before the last legalization.
The schedule memories' enables, -188 ps at global route in the probe runs of
``top_clock.rst``, met after repair.

Detailed routing did not converge in the time of this pass. The router's
violations fell from 4,499 after the first iteration to 2,185 after the
sixth, about 13% an iteration, mostly end-of-line keep-outs and shorts on M2
to M4. That run was stopped, and a bounded run of four router iterations
from the saved global route (``flow/scripts/route_detail.tcl``, 12 threads)
gave the database that went on to fill, GDS and sign-off, with its router
violations counted there.
