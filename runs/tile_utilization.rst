Tile utilization: three attempts
================================

The release build at ``9a2b601`` ends the tile at 53.0% utilization
(``make measure-utilization``: standard cells and taps over the core, fill
and decaps left out), where the specification gives 52% and the measurement
passes from 51.5% to 52.5%. The outline is frozen (17,559 um2 of die, 16,931
um2 of core), so the cells must lose at least 87 um2 of the 8,968 um2 that
they and the taps take.

Where the area is
-----------------

Cells of the tile's ``final.odb`` of that build, by kind (a session that
sorts every instance by its name and master):

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - logic
     - 38,807
     - 4,389.1
   * - flops and clock gates
     - 9,785
     - 3,551.7
   * - clock tree buffers (``clkbuf``), 965 of them ``BUFx16f``
     - 1,395
     - 396.4
   * - the tree builder's dummy loads (``clkload``)
     - 925
     - 105.8
   * - delay and far-pin clock buffers
     - 114
     - 14.2
   * - hold buffers
     - 3,856
     - 281.1
   * - port buffers
     - 1,418
     - 144.7
   * - repair buffers
     - 48
     - 7.0
   * - taps
     - 2,691
     - 78.5

The tree stage of that build reads 52.6% on the estimates, with 3,122 hold
buffers (227.6 um2), register skew 116.6 ps at SS and 67.8 ps at FF, setup
+10.2 ps at SS and hold +7.8 ps at FF. The route and ECO stages add the
other 734 hold buffers.

Attempts
--------

Each attempt changed one thing in ``flow/fei_tile/cts.tcl`` and ran the
tree stage alone, at commit ``18b4e32`` on 4 threads, from that build's
``stitch.odb`` (same inputs, so the stages before it were not run again). Each
was judged at the tree stage against the figures above, since every later
stage only adds cells.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cells and taps (um2)
     - Utilization
     - Hold buffers
     - Register skew SS / FF (ps)
     - Setup SS / hold FF (ps)
   * - release build's tree stage
     - 8,904.6
     - 52.6%
     - 3,122
     - 116.6 / 67.8
     - +10.2 / +7.8
   * - 1. no dummy loads (``-dont_use_dummy_load``, with ``-tree_buf BUFx12``)
     - 8,882.6
     - 52.5%
     - 4,154
     - 120.3 / 74.2
     - +4.0 / +7.7
   * - 2. hold repair with the delay cells ``HB1xp67`` to ``HB4xp67``
     - 8,868.6
     - 52.4%
     - 1,878
     - 116.6 / 67.8
     - -2.0 / +2.3
   * - 3. ``BUFx12`` in place of ``BUFx16f`` as root and tree buffer
     - 8,893.0
     - 52.5%
     - 3,946
     - 127.1 / 82.8
     - +10.1 / +8.0

1. The dummy loads went (-105.8 um2) and ``-tree_buf`` changed nothing: the
   965 ``BUFx16f`` stayed, so the tree builder takes the root buffer for
   every level of its trunks. Without the loads the leaves are less even,
   skew rose by 3.7 ps at SS and 6.4 ps at FF, and hold repair added 1,032
   buffers (+75.2 um2). Net -22.0 um2.
2. The kit's delay cells give the most hold delay per area
   (``HB4xp67``: 33.8 ps at FF for 0.102 um2, against 12.8 ps for 0.073 um2
   in ``BUFx2``), and the repair took ``HB4xp67`` for every endpoint. But
   they are slow at SS, so the repair stopped at the setup margin
   (RSZ-0064) with hold at +2.3 ps against the 8 ps kept for flat timing,
   and setup read -2.0 ps. The hold buffers lost only 36.0 um2.
3. ``BUFx12`` trunks saved 84.4 um2 of tree buffers, but their slower edges
   spread the registers (skew +10.5 ps at SS, +15.0 ps at FF), and hold
   repair added 824 buffers (+60.1 um2). Net -11.6 um2.

In each attempt the hold buffers that follow the tree's skew took back most
of what the tree gave up. None reaches the 87 um2 that the measurement
needs, each leaves later stages more hold to repair, and the second breaks
the tree stage's own setup and hold margins. The tile flow stays as it was,
and tile utilization stays open in the pending list at 53.0%, the best
figure, with this cause: the generator input register added after the
outline froze (529 flops with their port and hold buffers), on an outline
sized at 52% of the frozen RTL's cells, and a tree whose skew sets the
hold buffers.
