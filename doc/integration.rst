Monreale-FEI integration notes
==============================

Monreale-FEI is delivered as one hard block, ``fei_top``, a strip of
851.04 x 223.56 um that holds eight hardened copies of ``fei_tile``, eight
schedule memories and the top's own logic. It is placed between the traffic
generator array, which faces its south edge, and the PCS array, which faces its
north edge. The host's register ring, the resets and the test ports enter at
the west end. This chapter gives what the chip needs to place, clock, supply
and connect the block.

The figures come from the layout built at commit ``2964150`` (run record
*Clock pin width and gaps at short edges*), checked again by one ``make
signoff`` at ``d31753e`` (run record *Flat timing at the tiles' edges*).
Outline, pins, supply and scan chains are those of the release build.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die of ``fei_top``
     - 851.04 x 223.56 um, core from (0.432, 0.540) to (850.608, 223.020) um
   * - ``fei_tile`` outline
     - 83.808 x 209.52 um, each tile placed R0 from y = 7.020 to 216.540 um
   * - tile k
     - x = 103.248 + 94.176 k um, a pitch of 94.176 um with 10.368 um channels
   * - top region
     - x = 0 to 103.248 um, with the memories in three columns at x = 0.864,
       34.864 and 68.864 um, mirrored (MY) so that their pins face east
   * - port buffer bands
     - 22 rows (5.94 um) along the south and the north edge
   * - east margin
     - 4.752 um from tile 7 to the east edge, which carries no pins

The block must stand with its south edge against the generator array and its
north edge against the PCS array, unmirrored, because every data pin lies
directly below or above the matching tile pin and the tiles are in port order
from west to east.

Ports by edge
-------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Faces
     - Ports
     - Pin shapes
     - Layers
   * - south
     - generator array
     - ``gen{k}_data``, ``gen{k}_valid``, ``gen{k}_ready``, tile k's
       ``scan_in`` bits, ``core_clk``
     - 4,441
     - M3 and M5 alternating, ``core_clk`` on M5
   * - north
     - PCS array
     - ``pcs{k}_data``, ``pcs{k}_valid``, tile k's ``scan_out`` bits
     - 4,432
     - M3 and M5 alternating
   * - west
     - host and test
     - ring ports, ``core_rst_n``, ``ring_rst_n``, ``ring_clk``,
       ``scan_en``, ``test_mode``, the top's own ``scan_in`` and ``scan_out``
       bits
     - 42
     - M4
   * - east
     - none
     - none
     - 0
     -
   * - inside the die
     - bumps
     - ``VDD`` and ``VSS``
     - 86 and 84
     - M9

Each port's data bits lie in bit order with block 0 at the west end, over
about 78.5 um from x = 104.301 + 94.176 k um, followed by its valid, its ready
and the tile's scan bits. The bits alternate between M3 (0.018 um wide) and M5
(0.024 um wide), about 0.147 um apart along the edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Entry
     - Functional mode
     - Shift mode
     - Serves
   * - ``core_clk``
     - south edge at x = 474.780 um on M5, a pin 0.024 um wide and
       0.384 um deep, in the channel between tiles 3 and 4
     - 1.0 GHz
     - 100 MHz
     - the tiles, the memories, the arbiter and the core side of the head
   * - ``ring_clk``
     - west edge at y = 2.424 um on M4
     - 100 MHz, asynchronous to ``core_clk``
     - 100 MHz
     - the ring side of the head only

The insertion delays below were written by ``make insertion``
(``scripts/clock_insertion.tcl`` of ``b4674d1``) on the layout of ``2964150``
(run record *Flat timing at the tiles' edges*): both levels linked flat with
their extracted parasitics, the nets across the tiles' edges joined, one
corner a session, under the functional constraints (``BUFx4_ASAP7_75t_R``
driving each clock port). Each figure is the rising clock edge at a pin,
midway between its early and late arrival under the 5% derates; a tile's
clock pin is read at the first cell on its clock net inside the tile. The
top's registers leave the memories out, which have a row of their own.

.. list-table:: Insertion delay from the clock port (ps)
   :header-rows: 1

   * - Pins
     - SS
     - TT
     - FF
   * - ``core_clk`` to the top's 609 registers
     - 908.5 to 1056.9, mean 937.8
     - 667.4 to 788.7, mean 690.5
     - 527.7 to 634.2, mean 547.7
   * - ``core_clk`` to the eight tile clock pins
     - 262.8 to 289.7
     - 203.2 to 227.7
     - 169.8 to 192.3
   * - tile clock pin to the tiles' 77,072 registers
     - 466.0 to 597.9, mean 527.6
     - 343.2 to 440.1, mean 387.5
     - 271.6 to 351.4, mean 308.5
   * - ``core_clk`` to the tiles' registers
     - 728.8 to 887.6, mean 802.7
     - 546.4 to 667.7, mean 602.0
     - 441.4 to 543.7, mean 488.5
   * - ``core_clk`` to the eight memory clock pins
     - 939.2 to 1037.1
     - 697.7 to 772.6
     - 555.9 to 619.8
   * - ``ring_clk`` to the head's 326 registers
     - 187.8 to 205.0, mean 197.8
     - 135.4 to 148.5, mean 143.6
     - 106.5 to 117.6, mean 113.9

The Liberty views are written with propagated clocks, so their arcs count from
the clock ports and already hold these delays.

Port budgets
------------

The budgets are those of the current functional and shift constraints.
Every budget counts from the mean clock arrival at the top's own registers of
its clock, which is the mean in the table above. The constraints name the
register whose rising arrival lies nearest that mean (``at_mean_arrival`` of
the sign-off command's SDC library, with the memories and the tiles left
out), and a hold budget counts from that register's early arrival. Registers
of the same mean arrival can differ in their early arrival by several
picoseconds (in the build at ``2964150`` at SS, ``mem_wdata[54]_reg`` and
the clock pin of memory 2 lie 3 ps apart in mean and 8.9 ps apart early), so
flat timing names the register in the same way, from the same registers. Inputs are taken as driven
by ``BUFx4_ASAP7_75t_R`` and outputs as loaded with 4 fF, with 5% derates on
cells and wires (10% on the memory's cells).

.. list-table:: Functional mode (ps)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - ``gen{k}_data``, ``gen{k}_valid``
     - ``core_clk``
     - 450, 0
     -
   * - ``gen{k}_ready``, ``pcs{k}_data``, ``pcs{k}_valid``
     - ``core_clk``
     -
     - 400, 0
   * - ``ring_in_data``, ``ring_in_sop``, ``ring_in_valid``
     - ``ring_clk``
     - 5,000, 0
     -
   * - ``ring_in_ready``, ``ring_out_data``, ``ring_out_sop``,
       ``ring_out_valid``
     - ``ring_clk``
     -
     - 5,000, 0
   * - ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` bits of the
       ``core_clk`` chains
     - ``core_clk``
     - 450, 0
     -
   * - ``scan_out`` bits of the ``core_clk`` chains
     - ``core_clk``
     -
     - 400, 0
   * - ``ring_rst_n``, ``scan_in[205]`` to ``scan_in[207]``
     - ``ring_clk``
     - 450, 0
     -
   * - ``scan_out[205]`` to ``scan_out[207]``
     - ``ring_clk``
     -
     - 400, 0

Each reset pin also reaches the other domain's reset synchronizer within
2,000 ps of the port in the functional mode (8,000 ps in shift), counted with
the pin's input delay. The whole path from the pin through that synchronizer
to the other side's queue pointers, release flags, ready register and (for
the core reset) response buffer is held to one core period from the pin
(1,000 ps, and 10,000 ps in shift). Sign-off times no path through a flop's
set or clear pin, so flat timing checks this bound with those arcs enabled.
In the shift mode every port has 5,000 ps each way on its 10 ns clock.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Assertion
     - Release
   * - ``core_rst_n``
     - ``core_clk``
     - asynchronous, active low
     - through a two-register synchronizer, then through one register in the
       head and a chain with one register in each tile, so tile k enters and
       leaves reset k+2 cycles after the head
   * - ``ring_rst_n``
     - ``ring_clk``
     - asynchronous, active low
     - through a two-register synchronizer

At power-up both resets must be asserted while both clocks run. They may be
released in either order, and either may later be asserted alone, with the
outcome given in the interface document (Monreale-FEI interface, Requests
that meet). Each domain also synchronizes the other domain's reset pin, and
the ring queues and ``ring_in_ready`` stay held until both domains are out of
reset. After either reset the head sends nothing into the ring and drops every
returning byte for 31 core cycles. The chip should wait for ``gen{k}_ready``
and ``ring_in_ready`` rather than count cycles. The testbench holds both
resets for 40 core cycles and releases the ring reset about 3 core cycles
before the core reset.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``core_clk``
     - ``ring_clk``
   * - functional
     - 0
     - 0
     - 1.0 GHz
     - 100 MHz
   * - scan shift
     - 1
     - 1
     - 100 MHz
     - 100 MHz

``scan_en`` selects the scan input of every flop and is also the test enable
of every clock gate, so every gate is open while it is 1. ``test_mode``
bypasses both reset synchronizers, so that the reset pins reach the flops
directly. Only these two modes are constrained and signed off. A capture
cycle (``scan_en`` at 0 with ``test_mode`` at 1) is timed by neither, and
the top's Liberty is written in the functional mode alone.

Scan chains
-----------

Scan is full and muxed-D, each chain inside one clock domain, so no lock-up
latch is needed. The synchronizer flops are not scanned. Every chain must
hold 400 flops or fewer.

.. list-table::
   :header-rows: 1

   * - Chains
     - ``scan_in`` and ``scan_out`` bits
     - Clock
     - Lengths
   * - 25 in tile k
     - 25k to 25k+24
     - ``core_clk``
     - 385 or 386 flops, 9,634 a tile
   * - 5 of the top
     - 200 to 204
     - ``core_clk``
     - 117 flops, 585 in all
   * - 3 of the top
     - 205 to 207
     - ``ring_clk``
     - 100, 100 and 101 flops, 301 in all

The lengths are those of the flows' stitch reports (``scan_chains.txt`` of
each level), the same in both builds. The block has 208 ``scan_in`` and 208
``scan_out`` bits. ``make scan-sim`` shifted through all 208 chains of the
final netlists of the layout of ``2964150`` at ``d31753e`` (836 shift cycles,
95,930 bits compared, 0 mismatching).

Supply
------

``VDD`` and ``VSS`` enter from a bump array of 17 x 5 bumps at 50 um pitch,
the first at (25.520, 11.780) um, with the nets in a checkerboard (43 VDD and
42 VSS bumps). The block's supply pins are the M9 shapes under the bumps, two
1.6 um straps of the bump's own net under each bump (86 shapes of VDD and 84
of VSS), listed in the pin order's area file.

.. list-table::
   :header-rows: 1

   * - Layer
     - Level
     - Use
   * - M9
     - top
     - two VDD and two VSS straps of 1.6 um under each bump column, which
       carry the supply pins
   * - M8
     - top
     - mesh of 1.6 um straps at a pitch of 10.8 um
   * - M7
     - top
     - 0.544 um straps at a pitch of 5.4 um over the whole strip, joined to
       the tiles' M6 pins
   * - M6
     - tile
     - 0.288 um straps at a pitch of 4.32 um, the tile's supply pins (144
       shapes a net)
   * - M5
     - tile and top
     - 0.12 um strap pairs between the data pins, at 4.32 um in the tiles
   * - M1 and M2
     - tile and top
     - rails

The via stacks from the M2 rails to the M5 straps land on M3 pads 0.09 um
wide and 0.054 um tall. Pads 0.034 um tall, as pdngen draws them, have sides
of 36 nm or less, which must stand 25 nm from the side of a wire, and the
router keeps only 18 nm. At 0.054 um the sides count as long, and 18 nm is
the rule.

The limit of 3% static drop at 1.25 times full-load power is shared as 0.4%
for the tile and 2.0% for the top at full load, since the drops add. Both are
measured with ideal supplies at the bump pins, so any drop in the bumps and
the package comes on top and is the chip's. The measured drops are given in
the power analysis (Monreale-FEI power analysis, IR drop).

Routing layers and blockages
----------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signal routing
     - Clock routing
     - Pins
   * - ``fei_tile``
     - M2 to M6
     - M4 to M6
     - M3 and M5 on the south and north edges, M4 on the west and east edges,
       supply on M6
   * - ``fei_top``
     - M2 to M7
     - M4 to M7
     - M3 and M5 on the south and north edges, M4 on the west edge,
       ``core_clk`` on M5, supply on M9

M8 and M9 carry only supply. Both abstracts are written with every layer that
the block uses obstructed over its whole outline, so the top's LEF blocks M1
to M9 over the strip apart from its pins, and the chip can route nothing
across the block. Within the top, each memory has a halo of 2 um on both sides
and two rows above and below, and two rows of halo separate the tiles from
the port buffer bands.

Views
-----

``make views`` writes the views of both levels from their final databases
into ``$(BUILD)/views`` (``VIEWS_DIR``), one OpenROAD session a level and
corner, with each session's log and time under ``logs``.

.. list-table::
   :header-rows: 1

   * - View
     - ``fei_tile``
     - ``fei_top``
   * - layout
     - ``fei_tile.gds``
     - ``fei_top.gds``, without the memory's layout
   * - abstract
     - ``fei_tile.lef``
     - ``fei_top.lef``
   * - timing models
     - ``fei_tile_ss.lib``, ``fei_tile_tt.lib``, ``fei_tile_ff.lib``
     - ``fei_top_ss.lib``, ``fei_top_tt.lib``, ``fei_top_ff.lib``
   * - netlist
     - ``fei_tile.v``
     - ``fei_top.v``
   * - parasitics
     - ``fei_tile.spef``
     - ``fei_top.spef``
   * - constraints
     - ``fei_tile.func.sdc``, ``fei_tile.shift.sdc``
     - ``fei_top.func.sdc``, ``fei_top.shift.sdc``, ``fei_top.model.sdc``

``make views`` also writes ``notes.txt`` beside them, which the chip team
should read with the views. It says that the netlist leaves out tap and filler
cells, that one SPEF a level serves every corner because the kit's extraction
has a single model, that the chip must merge the memory's layout because the
kit has the memory as an abstract only, that the memory has a typical view
only and the top's SS and FF models time it with its TT tables, that the top's
Liberty is written in the functional mode from ``fei_top.model.sdc`` (the
functional SDC without ``set_driving_cell``), and that both levels' SDCs call
``at_mean_arrival`` from the sign-off command's SDC library, so they must be
read with the netlist and not with the models.

Each timing model is scalar and written without derates, so the views add
their level's 5% derates (and the memory's 10%) to the setup and hold arcs of
each input, as the change in that input's worst slack. The tile's setup arcs
are taken at an input slew of 100 ps and its hold arcs at a sharp edge, and
each data input of the tile's Liberty carries ``max_transition : 100`` (the
specification, section Timing budgets). The top's views are taken the same
way, and each data input of the top's Liberty carries the same limit, which
the chip's nets into the top must meet. The delay arcs carry no derate of
their own level, and the chip applies its own.

``write_timing_model`` gives each output one clocked arc, taken from max
analysis. Min analysis takes the lower end of each cell input's capacitance
range, so a level's fastest path to an output is shorter than that arc (the
tile's ``pcs_data[204]`` reaches its pin 17.8 ps sooner at FF). Each view
therefore gives every clocked output a second arc, lowered by that output's
gap between max and min arrival and slew at each of the table's loads, with a
``when`` condition on its clock pin that only keeps the two arcs apart: a
timer takes the first for setup and the second for hold. The gap reaches
18.8 ps at FF, 25.8 ps at TT and 38.6 ps at SS on the tile, and 26.7, 35.4
and 50.5 ps on the top. ``notes.txt`` in the views folder says the same.

Each tile pin's worst setup and hold slack in the functional mode, as the
top's flow and sign-off read it through the tiles' views, is compared with the
same paths in flat timing at SS and FF (``make boundary-agreement``, after
``make flat-timing``). It fails where the views read a pin better than flat
timing by more than the top's repair margin (8 ps for hold, 10 ps for setup),
where the two name different reference registers, or where a pin is timed in
one and not the other. Flat timing joins each net across a tile's edge into
one network of both levels' parasitics first (``scripts/merge_spef.py``):
OpenSTA, given the top's SPEF and the tile's SPEF by ``-path``, keeps part of
such a net only. On the layout of ``2964150`` at ``d31753e`` (run record
*Flat timing at the tiles' edges*) the views read no pin better than flat
timing by more than 1.3 ps for hold and 5.9 ps for setup at SS (0.3 and
3.2 ps at FF).

Pin order
---------

``handoff/pins`` holds the top's pin order, one CSV file an edge
(``fei_top.south.csv``, ``fei_top.north.csv``, ``fei_top.west.csv``,
``fei_top.east.csv``) and one for the pins inside the die
(``fei_top.area.csv``). Each file begins with a line that names the script
that generated it. The edge files give each pin shape's name, direction, layer,
centre along the edge and width in um, west to east on the south and north
edges and south to north on the west and east edges. The area file gives the
centre, width and height of each supply pin shape.

The generator array places a pin for each ``gen{k}`` port of
``fei_top.south.csv`` on its north edge at the same centre and on the same
layer (outputs for data and valid, an input for ready). The PCS array does the
same on its south edge with ``fei_top.north.csv``. The host's ring, the
resets, ``ring_clk`` and the test ports follow ``fei_top.west.csv``. The
tiles' ``scan_in`` bits on the south edge and ``scan_out`` bits on the north
edge sit among the data pins, so the chip's scan connections to them must
pass the neighbouring arrays.

``make pin-order`` writes the files again from the top's final database into
``$(BUILD)/handoff/pins``, and ``make pin-order-check`` fails on any
difference from ``handoff/pins``. On the layout of ``2964150`` at ``d31753e`` the written
files match the committed ones.

Open items
----------

The layout built at ``2964150`` (run record *Clock pin width and gaps at
short edges*) was checked again at ``d31753e`` (run record *Flat timing at the
tiles' edges*): ``signoff`` gives SIGNOFF PASS at both levels, and with
``--release`` too; flat timing passes setup and hold at SS and FF in both
modes; the top's timing through the tiles' views agrees with flat timing at
every tile pin; and the whole-die shape width and line end checks pass at
both levels. One item is open, with its figures in the project's list of open
sign-off items:

* The tile's utilization is 53.0% against its target of 52% (run record
  *Tile utilization: three attempts*).

The other figures of these notes (clock insertion, scan shift, supply drop)
come from the same layout, measured at ``d31753e`` (the clock insertion with
the script of ``b4674d1``).

Beyond those, the hand-off itself has these gaps:

* The top's GDS holds no memory layout, which the chip must merge.
* The memory's timing and power rest on its typical-only abstract model, so
  the top's SS and FF models and its IR figures are estimates.
* The shift mode has no Liberty view, and no capture mode is constrained.
* The top's worst hold is +1.3 ps at FF in its own sign-off, and flat
  timing's +1.4 ps at FF, on the layout of ``2964150``.
