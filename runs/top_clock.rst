Top placement and clock tree
============================

The first runs of the top with the frozen tile outline (85.104 x 212.76 um)
and the tile's tree-stage views, from the stitched top through the clock tree
stage, with global routing only as a probe. Each row is one run of
``flow/fei_top/place.tcl`` or ``flow/fei_top/cts.tcl`` on the same stitched
database; the global-route figures come from ``global_route`` and
``estimate_parasitics -global_routing`` on the tree stage's output.

Placement
---------

Global placement diverged on the larger strip: overflow stayed near 0.5 while
the density penalty rose past 1e18 and the wirelength grew tenfold. Of the
13,508 movable cells, 8,868 are two-pin port buffers in bands six rows high,
and the rest, two percent of the free area, sat in a sea of filler. The
buffers are now set by script between each port and its tile pin, neighbours
in different rows, and held through global placement, and the rest of the
top's logic is placed in a region west of the first tile, which is removed
before legalization. Global placement then converged in 353 iterations, and
the placed top has +77.2 ps of setup slack at SS.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, tree (ps)
     - Hold FF, tree (ps)
     - Hold buffers
     - Memory clock pins SS (ps)
     - Setup, global route (ps)
   * - 1
     - memories on the nearest ungated leaf net
     - -188.0
     - -325.7
     - 3,089
     - 861 to 1,187
     - not run
   * - 2
     - a buffer at each memory's pin, fed at a leaf's depth
     - 0.0
     - +3.3
     - 1,077
     - 793 to 872
     - -207.8 (TNS -128.9 ns)
   * - 3
     - delay chain spread from the pin to the register root
     - +7.9
     - -8.5
     - 4,454
     - 772 to 851
     - -207.8
   * - 4
     - trunk of root cells to the register root, chain at the root, tiles
       led by 15 ps
     - -33.9
     - -7.2
     - 2,114
     - 843 to 922
     - -188.4 (TNS -12.2 ns)

In run 1 the memories hung on leaf nets up to 140 um from their buffers and
were clocked 80 to 400 ps after the registers, so hold into them failed by
326 ps and hold repair broke setup. In run 2 they sit at a leaf's depth.

At global route, run 2's registers came 146 ps later than the tree stage had
balanced them (launch at 906 ps against a mean of 760 ps). The tree
builder's four repeaters on the 450 um wire from the clock pin to the register
root, 80 um apart, read 90 ps slower there than with the M5 estimate, and the
repair at global route spun on 1,340 generator inputs at -79 ps. Spreading the
delay chain along the way (run 3) left those repeaters in place and made the
balance differ by 66 ps between SS and FF. Run 4 builds the way as the tile
tree is built, a root cell at most every tile pitch, with the chain beside
the register root; the trunk then reads the same at global route.

Run 3 also showed that a balance at 0 ps costs a hold buffer on every
generator data bit, since those inputs count their zero hold budget from the
top's mean arrival. Run 4 aims the tiles' registers 15 ps ahead of it.

What is left at global route in run 4 is the path from the memory request
registers through the enable decode to the eight memories in three columns
(-188.4 ps into ``u_ram3``), with hold buffers from the tree stage on it.
These runs used views written from the tree-stage database of the tile built
before the change to the start count, and are not sign-off figures.
