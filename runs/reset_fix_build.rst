Core reset fix of the ring head
===============================

This build carries four changes and was signed off once, from one
``make signoff NUM_THREADS=11 SIDE_JOBS=4 SIGNOFF_RECORD=1`` at commit
``0617e58`` with no local change, in a build folder that started empty the
same day. The tile's stages had run in that folder just before, from the
same tile inputs (the RTL differed only in the ring head, which the tile
does not hold).

Unstarted response on a core reset
----------------------------------

The ring side of the head starts a response on ``ring_out`` when its response
buffer holds all 8 bytes and no response is running (``load``). The core
reset asserts ``core_rst_at_ring`` without a clock, and the buffer's count is
cleared at the next ``ring_clk`` edge, but ``load`` did not look at the reset.
When the pin fell between the edge that took the eighth byte and the next
one, that next edge cleared the count and still started the response, whose
8 bytes then left during the reset. ``load`` is now blocked while
``core_rst_at_ring`` is asserted. A response already running still runs to
its end, since ``rest_count`` and the ``ring_out`` registers are reset by the
ring reset alone.

The other ring-side registers were read for the same race. The inbound
queue's write side and the outbound queue's read side take the other
domain's reset into their hold without a clock (``wr_hold``, ``rd_hold``),
so no pointer moves at that edge. The ready register is set asynchronously,
the release flags and the buffer's count are cleared at the edge, and the
buffer and shift registers only hold data. ``load`` was the only register
input that acted on state the core reset clears.

The new bench ``tb/fei_ring_reset_tb.sv`` (run by the top's sign-off as an
extra bench, twice, with the first ``ring_clk`` edge at 3.7 and 8.13 ns)
sends a read, lowers ``core_rst_n`` at 26 times 2.1 ns apart, from 47 ns
before the calibrated arrival of its sop onwards, and requires no sop on
``ring_out`` from the first ``ring_clk`` edge after the pin falls until the
answer to a read sent after the reset, which must be that read's. Each sweep
runs for node 0 and for tile 0 (node 1). Verilator on the RTL:

.. list-table::
   :header-rows: 1

   * - Head
     - Phase 3.7 ns
     - Phase 8.13 ns
   * - before the fix
     - BENCH FAIL, 4 sops a node (8 positions of 52)
     - BENCH FAIL, 4 sops a node (8 positions of 52)
   * - after the fix
     - BENCH PASS, 66 responses
     - BENCH PASS, 66 responses

The same bench, built on the synthesized netlist of ``fei_top`` as the
sign-off's gate-level simulation builds it, passes from two random starts at
each phase. Sign-off does not run extra benches at gate level.

Reset paths past the synchronizers
----------------------------------

OpenSTA times no path through a flop's set or clear arc unless
``sta_preset_clear_arcs_enabled`` is set, so the SDC's bound from each reset
pin into the other clock ended at that domain's synchronizer. Flat timing
now ends each session with a reset path check (``scripts/reset_paths.tcl``):
with the arcs enabled, each pin's input delay set to 0 and a bound of one
core period of the mode, it times the paths from the pin to every register
of the other side's queue pointers (binary, and Gray in the synchronizers'
launch flops), release flags, the ready register and, for the core reset,
the response buffer (30 registers from ``core_rst_n``, 20 from
``ring_rst_n``). It fails when a register has no path, when no register of a
name is found, or when a slack is negative. With the bound set to 300 ps on
the synthesized netlists at SS it failed as it should (slack -277.6 and
-176.0 ps).

In this build (the latest arrival at any of the registers; the bound is one
core period of the mode, 1,000 ps in func and 10,000 ps in shift):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - ``core_rst_n`` into ``ring_clk`` (30 registers)
     - ``ring_rst_n`` into ``core_clk`` (20 registers)
   * - func, SS
     - 850.1 ps, slack +128.8 ps
     - 620.9 ps, slack +354.3 ps
   * - func, FF
     - 407.1 ps, slack +579.1 ps
     - 309.9 ps, slack +676.9 ps
   * - shift, SS
     - 807.5 ps
     - 580.9 ps
   * - shift, FF
     - 397.7 ps
     - 300.6 ps

The latest path of the core reset at SS runs through the ready register's
set arc into the inbound queue's write pointer. About 170 ps of it are the
six hold buffers that the top's ECO put on ``core_rst_n``
(``flat_func_ss.reset_paths.txt``)::

     1    0.6   14.9    1.2    1.2 v core_rst_n (in)
     1    0.5   10.5   29.6   30.8 v hold15976/Y (BUFx2_ASAP7_75t_R)
    ...
     4    9.5   35.6   38.7  210.5 v input1/Y (BUFx4_ASAP7_75t_L)
     1    0.9   37.1   86.6  297.1 v u_core_reset_at_ring.second_stage/QN (DFFASRHQNx1_ASAP7_75t_R)
    ...
     7   10.9  144.3  134.6  558.1 v u_head.ready_reg/QN (DFFASRHQNx1_ASAP7_75t_R)
    ...
                27.2    0.1  850.1 v u_head.u_inbound.crossing[3].write_pointer.d_reg/D (SDFHx1_ASAP7_75t_L)
                     1000.0 1000.0   max_delay
                      -21.2  978.8   library setup time

The bound leaves one core period to spare before a pointer moved by the
reset can be acted on in the other domain (two of that domain's edges). The
sign-off's own timing of these pins is unchanged: their SDC bound still ends
at the other domain's synchronizer.

Flat timing, setup and hold at both corners
-------------------------------------------

Flat timing checked setup only at SS and hold only at FF. Each of its four
sessions (two modes, two corners) now checks both, with the crossings of the
tile boundary for each.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - Worst hold across the tile boundary (ps)
   * - func, SS
     - +14.8
     - +9.4
     - +9.4, tile to top
   * - func, FF
     - +284.8
     - +2.2
     - +6.4, tile to top
   * - shift, SS
     - +424.3
     - +9.4
     - +9.4, tile to top
   * - shift, FF
     - +717.9
     - +2.2
     - +6.4, tile to top

No violation in any session. The worst setup and hold at each corner lie
inside a tile (its own sign-off reads +14.5 ps and +2.2 ps). Each session
took 11 to 14 minutes on four threads.

Static crossing of the tiles' slot field
----------------------------------------

The top's sign-off configuration named ``u_tile*.req_out_slot``, every bit of
the field, as a static crossing. It names bits 1 and 2 alone, which the tile
ties low.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - tile flow, ``make tile-final tile-views``
     - passed; synthesis ran again on the changed RTL and wrote the same
       netlist, so every later stage was up to date
     - 72
   * - tile sign-off, ``signoff run signoff/fei_tile.toml --record``
     - SIGNOFF PASS fei_tile, 27 passed
     - 1,624
   * - top flow, ``make top-final``
     - passed
     - 6,462
   * - reset simulation, ``make reset-sim``
     - passed
     - 44
   * - hand-off views, ``make views``
     - passed
     - 638
   * - pin order, ``make pin-order-check``
     - passed, files equal to ``handoff/pins``
     - 6
   * - scan shift simulation, ``make scan-sim``
     - passed, 0 mismatching bits at either level
     - 1,866
   * - flat timing, ``make flat-timing``
     - passed, with the reset path check
     - 2,897
   * - top sign-off, ``signoff run signoff/fei_top.toml --record``
     - SIGNOFF PASS fei_top, 29 passed
     - 3,111
   * - insertion delays, ``make insertion``
     - passed
     - 868
   * - measurements, ``make measure``
     - failed: the tile's utilization (53.0% against 52%), and the schedule
       enable measurement and power split could not run (below); every
       other measurement passed
     - 4,146

The tile's stages had run, from the same tile inputs, in the same build
folder before the build started (4,267 s in the clean build at ``f22bae5``).
Its sign-off figures equal that build's: setup +14.5 ps, hold +2.2 ps,
50,309 cells, 8,889.4 um2.

The top's route and ECO stages::

                                   global   repaired  extracted
    setup wns at SS (ps)            -15.9       11.7       51.0
    hold wns at FF (ps)              -2.3        7.9      -38.8

                                     before      after
    setup wns at SS (ps)               51.0       13.6
    hold wns at FF (ps)               -38.8        0.9
    hold wns at SS (ps)                 4.1        7.6
    nets rerouted                      6955
    detailed route violations             0

.. list-table:: Top's sign-off, against the clean build at ``f22bae5``
   :header-rows: 1

   * - Item
     - ``f22bae5``
     - ``0617e58``
   * - verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - setup at SS
     - +18.8 ps
     - +14.9 ps
   * - hold at FF
     - +0.48 ps
     - +3.7 ps
   * - cells after synthesis
     - 4,439 (4,086 buffers and ties aside)
     - 4,451 (4,100 buffers and ties aside)
   * - cell area
     - 2,713.2 um2
     - 2,696.8 um2
   * - power at TT, full load
     - 332.16 mW
     - 332.11 mW
   * - port skew at SS
     - 30.0 ps
     - 26.3 ps
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20 (survivors 3 and 5 again)

.. image:: img/fei_top_route_0617e58.png

Release bars
------------

``signoff run signoff/fei_tile.toml --release`` on this build gives SIGNOFF
PASS fei_tile, 28 passed (control mutants 18 of 20 by the top's bench alone,
survivors 103 and 108). ``signoff run signoff/fei_top.toml --release``
gives SIGNOFF PASS fei_top, 30 passed (mutants 28 of 30 and 20 of 20 by the
top's own bench, survivors 3 and 5).

Continuous integration
----------------------

``.ci/run`` in a fresh clone at ``d842718`` with an empty HOME: 9 passed,
0 failed, exit 0.

Open and not run
----------------

The tile's utilization stays at 53.0% against 52%, the only measurement
that misses (run record *Tile utilization: three attempts*). The surviving
mutants are those of the build at ``f22bae5``: tile 103, top 3 and 5.

Sign-off runs extra benches on the RTL only. The reset sweep was run by
hand on the netlists that the top's gate-level check builds (synthesized
and final, random starts from seeds 1 and 2 at both phases), and passed.
The reset path check lives in flat timing alone: the sign-off's own timing
still does not follow set and clear arcs.

The schedule enable measurement could not run in this build: the idle run
of the bench failed the ready-release check, because Verilator does not
evaluate the primitives of the kit's model of the synchronizers' flop and
released the synchronizers one ``ring_clk`` edge early. The measurement now
builds that flop from a behavioural model, and run again on this build it
gives the same figures as before (0 idle, 0.066% at full load).

The measurements of this build: SLVT 4.01% and 1.33%, channels 10.368 um,
gated flops 99.7% and 86.0%, schedule enables 0 idle and 0.066% at full load,
idle power 11.1% and partial 26.5% of full load, top IR 0.954% on VSS,
IR summed at 1.25 times full load 1.524%.

No script or patch of an earlier ECO lies outside the flow, so none was
left out of this build.
