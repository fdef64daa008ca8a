Clock pin width and gaps at short edges
======================================

This build carries two layout fixes and one new test, and was built and
checked by one ``make signoff NUM_THREADS=11 SIDE_JOBS=4 SIGNOFF_RECORD=1`` started at
commit ``2964150`` with no local change, in a build folder that started
empty the same day. The tile's stages had run in that folder just before,
from the same inputs. Two commits landed while it ran and were read by its
later steps: ``0d9f023`` (the hand-off pin order, read by the pin order
check) and ``b1e48a0`` (the top's extra bench and its entry in the sign-off
configuration, read by the top's sign-off). Neither touches an input of the
flow.

Clock pin width
---------------

The top's pins stage placed ``core_clk`` as a pin 0.048 um wide on M5. That
is twice the layer's minimum width, which rule M5.W.3 forbids (no M4 to M7
shape may be an even multiple of the layer's minimum width). ``signoff``
runs the deck on 396 of the top's 1,978 windows of 10 um, drawn by seed, and
the pin's window was not among those drawn in the builds so far. The pin is now
the layer's minimum width, 0.024 um, on the same track.

``scripts/check_shape_widths.tcl`` holds every port pin of a level, and every
supply shape on M4 to M7, to the widths of its layer's table in the
technology LEF (``LEF58_WIDTHTABLE``, which follows the width rules). It reads
the whole die from the database. ``make check-widths`` runs it on both final
databases in ``make signoff``, and CI runs it on both levels' pins stage,
for which CI now takes the top through its pins stage. On the top's pins
stage of the earlier flow it failed as it should::

    SHAPE WIDTH MISS: pin core_clk on M5: width 0.048 um, allowed 0.024 0.12 0.216 0.312 0.408 0.504 0.6 0.696 0.792 0.888 0.984, at (474.756, 0.000) (474.804, 0.384)

Gaps at short edges
-------------------

The design rule manual sets the space between two M1, M2 or M3 edges by
their lengths: 18 nm side to side when both are over 36 nm, 25 nm from a tip
(36 nm or shorter) to a side, 27 to 31 nm tip to tip, and 20 nm corner to
corner. The flow's KLayout deck drops each marker of the first five that
touches an edge of another length class, and a marker between two facing
edges always touches the edges beside them. A tip therefore passes the deck
at any gap: on small test layouts it passed a 10 nm tip-to-tip gap and a tip
5 nm from a side, and it caught an M2 wire 10 nm wide.

``scripts/check_line_ends.py`` measures these gaps on M2 and M3 over the whole
of a GDS with KLayout (tip to side and tip to tip between facing edges,
corners by Euclidean distance). M1 is left out, since the kit's cells break
these rules in their own M1. ``make check-line-ends`` runs it on both final
GDS files in ``make signoff``, and ``tests/test_line_ends.py`` runs it in CI on
small layouts drawn by the test, one for each rule, one that must pass, one
with the fault in a cell placed twice, one with a layer missing and one that
is not a layout.

The tile of the earlier flow (the same inputs as the build at ``0617e58``,
rebuilt this session) had 3,728 gaps, all M3.S.2 at 21.0 nm, between the M3
pads of pdngen's via stacks (0.090 um across M3 and 0.034 um along it) and
the M3 wire on the next track. A pad's sides were 34 nm long, so a wire's
side had to stand 25 nm off, where the technology LEF gives the router 18 nm.
They lay on the strap columns, 4.32 um apart.

Two changes clear them:

1. The pdn stage of both levels stretches each such pad to 0.054 um along M3
   (``flow/scripts/pdn_pads.tcl``), so its sides count as long and 18 nm is
   the rule. With that alone the tile had 2 gaps left, M3.S.2 at 22.0 nm,
   from a pad's long side to the end of a wire whose via sat on the M4 track
   66 nm from the rail.
2. The route stage guards each pad with an M3 routing obstruction 7 nm
   longer at both ends, which the route and every ECO after it keep, and the
   final stage takes them off before the database and GDS are written.

.. list-table::
   :header-rows: 1

   * - Tile
     - M3.S.2 gaps
   * - earlier flow
     - 3,728 at 21.0 nm
   * - stretched pads
     - 2 at 22.0 nm
   * - stretched and guarded pads (this build)
     - 0

The guarded tile's flow ended at setup +4.6 ps at SS and hold +3.9 ps at FF
in its final report, with 0 violations after detailed routing.

Stray bytes after a ring reset
------------------------------

A request cut short by a ring reset must be dropped, and bytes that follow no
sop are dropped too. No test sent bytes without a sop after such a reset, so
the head could keep the cut request's byte count through the reset, and let
the stray bytes complete it, without any run failing. The top's bench is
locked, so the test is a new run of the top's extra bench
``tb/fei_ring_reset_tb.sv`` (``+stray``): five bytes of a read of node 0, a
ring reset once the head has taken them, then seven bytes without a sop and a
whole read, after which exactly one response, the read's, must come. Built
by Verilator on the RTL with the ring head's ``count <= 4'd0`` taken out of
the ring reset branch, it ends in BENCH FAIL (2 responses to one read) at
ring phases of 3.7, 8.13 and 1.234 ns; on the unchanged RTL it passes at the
same phases. A release counts only each level's own bench, so at a release
this test does not count.

Flat hold at SS
---------------

Flat timing found a hold miss that the top's sign-off does not show. In the
functional mode at SS, 294 paths from the tiles' ``pcs_data`` registers to the
top's ``pcs`` output ports miss the port budget by up to 7.5 ps
(``flat_func_ss.hold.txt``)::

    Startpoint: u_tile7/pcs_data[204]_reg
    Endpoint: pcs7_data[204] (output port clocked by core_clk)
                          730.0  730.0   clock network delay (propagated)
       1    0.5   16.6   14.9  799.2 ^ u_tile7/_37026_/Y (INVx1_ASAP7_75t_R)
       1    1.5   13.6   26.0  825.2 ^ u_tile7/output821/Y (BUFx4_ASAP7_75t_L)
       1    0.6   11.2   24.1  849.4 ^ hold10744/Y (BUFx2_ASAP7_75t_R)
       1    4.3   21.4   28.6  878.0 ^ output8272/Y (BUFx4_ASAP7_75t_L)
                               878.5   data arrival time
                          875.9  875.9   clock network delay (propagated)
                           10.0  885.9   clock uncertainty
                               885.9 ^ u_ram2.u_macro/clk (fakeram_256x64)
                              -7.5   slack (VIOLATED)

The budget counts from the top's register nearest the mean clock arrival of
its own registers, which flat timing takes as ``u_ram2.u_macro/clk`` (875.9 ps
at SS). The top's sign-off, which times each tile by its views, passes these
ports. The tile was routed again in this build, and the top's hold repair,
which reads the tile's views, left these ports a few picoseconds short once
the tile's netlist stands in place of its views. The same check passed at
+9.4 ps in the build at ``0617e58``. The miss is listed in the project's open
sign-off items; its repair (hold buffers on the failing ports in the top's
ECO, or a margin on those ports in the top's hold repair) needs the top's
flow and sign-off again and was not done in this build. The other sessions of
flat timing passed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Tile
     - Top
   * - ``signoff``
     - SIGNOFF PASS, 27 passed; setup +4.6 ps at SS, hold +3.9 ps at FF
     - SIGNOFF PASS, 29 passed; setup +8.5 ps at SS, hold +1.3 ps at FF
   * - sign-off deck, windows read
     - 38 of 189, 0 markers judged
     - 396 of 1,978, 0 markers judged
   * - ``make check-widths``
     - passed, 1,763 pin and 134 supply shapes
     - passed, 9,085 pin and 1,863 supply shapes
   * - ``make check-line-ends``
     - passed, 0 gaps
     - passed, 0 gaps (24,227 pads guarded)
   * - ``make flat-timing``
     - hold -7.5 ps at SS in func and shift (294 paths); setup +4.6 ps at
       SS; hold +0.7 ps at FF
     -

``signoff run --only drc --seed 3`` on the top, a draw that covers the
place of the old clock pin, passed (396 windows, 2,432 s on 14 threads, no
marker beyond the rules that stock blocks break). The insertion delays
and the measurements were not run on this build; the figures of the
integration notes and the power analysis are those of the build at
``0617e58``.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - tile flow, ``make tile-final tile-views``
     - passed, up to date (the same stages had run just before)
     - 1
   * - tile sign-off, ``signoff run signoff/fei_tile.toml --record``
     - SIGNOFF FAIL on the lock alone: the top bench then held the first
       form of the stray-byte test, and the bench is locked; run again
       alone after ``b1e48a0`` restored it: SIGNOFF PASS, 27 passed
     - 1,870 and 1,922
   * - top flow, ``make top-final``
     - passed
     - 6,847
   * - reset simulation, ``make reset-sim``
     - passed
     - 34
   * - hand-off views, ``make views``
     - passed
     - 646
   * - pin order, ``make pin-order-check``
     - passed, files equal to ``handoff/pins`` of ``0d9f023``
     - 6
   * - shape widths, ``make check-widths``
     - passed
     - 11
   * - gaps at short edges, ``make check-line-ends``
     - passed
     - 237
   * - scan shift simulation, ``make scan-sim``
     - passed
     - 2,285
   * - top sign-off, ``signoff run signoff/fei_top.toml --record``
     - SIGNOFF PASS fei_top, 29 passed
     - 3,479
   * - flat timing, ``make flat-timing``
     - failed, hold at SS in both modes
     - 3,554
   * - insertion delays and measurements
     - stopped before they ran, to land the record
     -
