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
run record *Top placement and clock tree*, met after repair.

Detailed routing did not converge in the time of this pass. The router's
violations fell from 4,499 after the first iteration to 2,185 after the
sixth, about 13% an iteration, mostly end-of-line keep-outs and shorts on M2
to M4. That run was stopped, and a bounded run of four router iterations
from the saved global route (``flow/scripts/route_detail.tcl``, 12 threads)
gave the database that went on to fill, GDS and sign-off, with its router
violations counted there.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Figures
   * - route, detailed (bounded)
     - about 40 min, 12 threads
     - 9.2 GB
     - 2,501 router violations after four iterations
   * - final
     - 679 s
     - 6.5 GB
     - fill, GDS with the tile's; extracted setup -81.0 ps (TNS -105.6 ns)
       and hold -63.4 ps at FF (TNS -185.4 ns)

With extracted parasitics of the unfinished route and the tile's final views
(the tree was balanced to its tree-stage views), the worst setup paths are the
generator inputs of ``u_tile4`` (-81.0 ps) and the worst hold paths run from
the tiles to the top's ``scan_out`` ports (-63.4 ps). No ECO stage ran on the
top. These figures are a first pass's, on a layout with router violations.

Flat timing
-----------

``make flat-timing`` on the two final netlists and their SPEF (one corner a
session, 2 threads, 824 s and 7.1 GB at SS) read every driven net annotated
and these worst setup slacks at SS:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst setup (ps)
   * - top to tile
     - +30.7
   * - tile to top
     - +207.5
   * - tile to tile
     - +213.7
   * - all, worst
     - -78.3 (18 endpoints), ``mem_port[1]_reg`` into ``u_ram3``

The generator inputs that the top's own analysis, with the tile's Liberty
view, reads at -81.0 ps meet setup by 30.7 ps or more with the tile's
netlist and parasitics in place. The view is that much more pessimistic on
those arcs, and the cause is not yet traced. Flat timing finds the schedule
memories' enables as the worst paths instead, on this unfinished route.

At FF (933 s, 7.3 GB), hold reads -34.1 ps from the top to the tiles (2,115
endpoints, the generator inputs), +7.8 ps from the tiles to the top and
+12.9 ps between tiles. The generator inputs thus have about 65 ps of window
between setup (+30.7 ps) and hold (-34.1 ps) in flat timing, and the 15 ps
lead of the tiles is not enough for their hold.

Sign-off of the first top
-------------------------

``signoff run signoff/fei_top.toml -j 10 --record`` on this database, with
the frozen tile's final views and GDS. These checks had finished when this
record was written:

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, size, structure, equiv, design, crossings (8 of 8), bench,
       placement, gatesim, coverage, rtl, grid, parasitics, corners, power,
       mutants, exceptions, constrained, sdc, macros, ir
   * - fail
     - slack (setup -78.3 ps into the memories, hold -52.5 ps into the
       arbiter, output hold -77.1 ps at ``scan_out``), electrical (one pin
       at 0.380 ns of slew), clocks (clock slew 75 ps at TT at 31 pins),
       lvs (103 shorts from the unfinished route)
   * - not applicable
     - rebuilt, frozen, antenna

Every failure stands in ``signoff/pending``. The scan shift simulation of the
top (``make scan-sim SIM_LEVELS=fei_top``) flushed 200 chains of 100 to 380
flops through the eight tiles and the top with no mismatching bit.

The routing check then failed 30 of 34 items. Of the 2,505 violations that
the router's checker lists, 2,496 lie between x 20 and 40 um and y 80 and
110 um, in the gap between the first two memory columns where the head's
logic meets the memories' pins. That spot, not the strip, is what the next
pass's floorplan of the top region has to relieve. The top's IR check passed
with a worst drop of 1.49% on VSS and 1.12% on VDD (its logs), against the
top's share of 2.0%.

The drc check (184 windows of the strip), levels and record had not finished
after 80 minutes when this pass ended, so the top's run has no verdict line,
no report.json and no row in runs/signoff.csv, and the summed IR script
(``make measure-ir``) could not read the top's figure from it. These stay to
be run.
