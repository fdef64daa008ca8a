Mutants and coverage
====================

``signoff run --only mutants`` draws 30 mutants over all modules and 20 in
control logic at each level and runs the eleven runs of the bench on each. The
tile's mutants are placed in tile 0 of the top, which the bench drives. The
runs below are on commit ``753bc88``, whose RTL is that of ``3e46ef8``, with
the bench's uncommitted changes: ``+ports=A,B`` of the partial run and the
collision stimulus of ``+test=schedule`` given under coverage.

.. list-table:: Mutants caught
   :header-rows: 1

   * - Level
     - Draw
     - Bench at ``753bc88``
     - With the collision stimulus
     - Bar
   * - ``fei_tile``
     - all
     - 30 of 30 (100%), 1 proved equivalent
     - 30 of 30 (100%)
     - 85%
   * - ``fei_tile``
     - control
     - 18 of 20 (90%), 1 proved equivalent
     - 18 of 20 (90%)
     - 70%
   * - ``fei_top``
     - all
     - 27 of 30 (90%), 1 proved equivalent
     - 27 of 30 (90%)
     - 85%
   * - ``fei_top``
     - control
     - 20 of 20 (100%), 3 proved equivalent, 2 set aside
     - 20 of 20 (100%)
     - 70%

A run takes 377 to 398 s for the tile and 1,334 to 1,344 s for the top on 4
cores. The new stimulus changes no verdict, since it answers no drawn
survivor.

Survivors
---------

Each survivor was applied by hand to a scratch copy of the RTL, the tile's in
all eight tiles, and all eleven runs pass on every copy. A second scratch build
ran the original top and a copy holding the mutant side by side on the bench's
stimulus and compared every output of the two at every edge of both clocks,
and for the tile's mutants every port of tile 0 as well.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
     - Caught by
   * - tile 103, top 5
     - ``s2_load`` of the CRC engine stuck at 1, so the loop register also
       loads in a live word that holds no lane of a frame
     - equivalent at the ports, since no output of the top or of tile 0
       differs
     - none needed
   * - top 3
     - ``fetch_valid`` of the fetch arbiter set by reset
     - equivalent at the ports, since no output of the top differs
     - none needed
   * - tile 108
     - ``ring_fwd_out_valid`` of tile 0 set by reset
     - differs only at tile 0's own forward ring port, in 46 cycles of each
       run (73 in ``resets`` and ``cases``), always with tile 1 in reset
     - missed
   * - top 24
     - second stage of the synchronizer of ``core_rst_n`` on ``ring_clk``
       clocked on the falling edge
     - ``ring_in_ready`` rises up to one ``ring_clk`` cycle earlier after a
       core reset, and no other output differs
     - missed

Mutant 103 (5 at the top) adds loads of the CRC loop register, which is read only for the
frame open at the start of a word. A frame's state is loaded at its start
block, and every later live word up to its terminate either holds a data or
terminate lane of that frame, so the loop loads in both designs, or holds none,
which takes a word of idle, control, ordered set or error blocks and marks the
frame bad. No check, cut or flip is made on a frame marked bad. The loop stays
gated by the live flag as the specification requires (Monreale-FEI
specification, Clock gating), so a quiet word still leaves it unclocked and the
idle workload does not show the mutant either.

Mutant 3 makes one extra fetch as the core reset ends, of entry 0 of port 0's
memory, and enables that memory in every cycle of the reset. The entry reaches
slot 0 of tile 0 a few cycles after the reset ends and is dropped, because no
slot can be active then, with every rule unarmed and ``SCHED_EN`` at 0 after a
core reset.

Mutant 108 sends a ring byte from tile 0 in every cycle of its reset and in the
first cycle after it. Tile 1 leaves reset one cycle after tile 0, so it is in
reset whenever the byte arrives, and the top's ports never show it. A check
would have to watch the tile's own port, and the sign-off allows the bench no
reference inside the design.

Mutant 24 ends the ring side's copy of the core reset half a ring cycle early.
The interface ties ``ring_in_ready`` only to both domains being out of reset
(Monreale-FEI interface, Requests that meet), so the earlier rise is allowed.
What is lost is half a cycle of settling time in the synchronizer, which a
zero-delay simulation cannot show.

Coverage
--------

``signoff run --only coverage`` over the eleven runs, with no exclusion:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches, bench at ``753bc88``
     - Branches, with the collision stimulus
   * - ``fei_tile``
     - 100% (936)
     - 99.1% (337 of 340)
     - 99.1% (337 of 340)
   * - ``fei_top``
     - 100% (1,144)
     - 98.8% (423 of 428)
     - 99.1% (424 of 428)

The head's wait for a ring access to a schedule memory that a fetch uses in
the same cycle (Monreale-FEI interface, Requests that meet) was never taken.
``+test=schedule`` now has both slots of port 5 skip an entry of the absent
rule 2 without pause, so that port's memory is fetched every few cycles, while
the ring reads 48 halves of another of its entries. A scratch copy whose
arbiter grants the ring access regardless of the fetch passes all eleven runs
of the bench at ``753bc88`` and fails the schedule run with five reads of the
wrong entry. The schedule run keeps its 11,960 cycles, and the eleven runs take
25.9 s.

At ``753bc88`` the top leaves four branches uncovered, and the tile the first
three:

* ``fei_decoder``, the limit of ``ev_starts`` at 7, taken only by a word of
  eight start blocks. Such a word added 7 to ``CNT_FRAMES`` where the
  interface gives 8 (Monreale-FEI interface, Counted events). The decoder now
  passes a four-bit count to the counters, so the branch is gone. Every port of
  ``+test=input`` ends on a word of seven start blocks and a frame of 64 to 120
  bytes whose start block fills lane 7, and ``CNT_FRAMES`` must read exactly 8
  more after it than before. A copy of the RTL with the saturating count fails
  the run on all eight ports with a rise of 7. The bench passes at both levels
  with the four-bit count. Coverage, mutants and the gate-level simulation were
  not run again with it.
* ``fei_ring_node``, a forward or a return byte without a start while no packet
  is in progress (two branches). The head sends only whole packets and nothing
  for 31 cycles after either reset, and a tile in reset drops what reaches it,
  so no such byte reaches a running tile from the top's ports.
* ``fei_reset_sync``, the ``test_mode`` bypass. The bench runs only the
  functional mode, in which ``test_mode`` is 0.

The design and bench checks were run on the top with the changed bench and
pass. The gate-level simulation was not run with it at either level.

Top draw on the frozen RTL
--------------------------

The whole sign-off run of the second top pass (run record *Top to GDS,
second pass*) drew 31 mutants of any kind and 25 of control logic. Of the
first, 24 were caught, 3 hung the bench (counted as caught by the check), 1 was
equivalent and 3 survived; of the control draw, 20 were caught, 3 were
equivalent and 2 were set aside. The check passes. The survivors are
listed here as misses, and none has a better test yet:

* 3: ``rtl/fei_arbiter.sv:172``, bit 0 of a constant inverted in the reset
  branch of ``u_arbiter.fetch_valid``. No run of the bench looks at the
  arbiter's fetch in the first cycle after reset.
* 5: ``rtl/fei_crc.sv:223``, ``s2_load`` stuck at 1 in tile 3's CRC, the
  same change as the tile draw's survivor 103, which has not been shown to
  differ at the ports.
* 24: ``rtl/fei_reset_sync.sv:20``, the clock of
  ``u_core_reset_at_ring.second_stage`` inverted. The synchronized reset
  then leaves half a ring cycle earlier, which no run of the bench can tell
  from the original.

Tests for the survivors that differ
-----------------------------------

The tile draw's survivor 108 and the top draw's 24 change behaviour, so each
wants a better test. Neither could be added to the bench:

* 108 shows only at tile 0's own forward ring port, and only while tile 1
  is in reset, where tile 1 drops what reaches it. The specification
  (Register ring; Resets and enables) makes a tile's forward output valid
  only in the cycle after its forward input, and never straight out of
  reset, so a check at each tile's ring ports would catch it. The
  top-level bench sees only the top's ports, and sign-off's bench rules
  bar it from reaching inside the design, so the check needs a bench of the
  tile's own.
* 24 makes ``ring_in_ready`` rise one ``ring_clk`` cycle earlier after a
  core reset. The specification (Resets and enables) gives the release of
  each reset as synchronous, but no number of synchronizer stages and no
  least count of ``ring_clk`` edges before the ring side leaves reset, and
  the interface document (Requests that meet) only requires
  ``ring_in_ready`` to be low while either domain is in reset. With no
  stated bound there is nothing for a test to hold it to.

A rerun of ``signoff run --only bench,mutants`` at both levels on the
unchanged bench gave the same survivors (tile 103 and 108; top 3, 5 and
24) and both checks passing their bars. Both survivors stay listed as
misses, with a tile bench and a stated synchronizer depth as their next
steps.

Tests for mutants 108 and 24
----------------------------

Both survivors now have a test, and both are caught.

The documents gave no bound for mutant 24, so the specification (Resets and
enables) now gives each reset synchronizer two stages, and the interface
(Requests that meet) makes ``ring_in_ready`` rise at the fourth rising edge of
``ring_clk`` after the later reset pin is released at the earliest. That is
the RTL's own timing: two edges in the synchronizer, one in the inbound
queue's release of its write side and one in the ready register. A first
draft of the statement gave the third edge, and the mutant, which raises
ready at the third, passed a check written from it. The bench counts
``ring_clk`` edges from the instant the later pin rises and fails on ready
before the bound, or on ready while either pin is low. On scratch copies of
the RTL, a synchronizer with no stages (ready at the second edge) failed
``+test=resets`` and ``+test=cases``, and a ready register set by the ring
reset alone failed both 1 ps after the core pin fell.

Mutant 108 shows only at a tile's own forward ring output while its east
neighbour is in reset, so the top's ports never show it. The tile now has a
bench of its own, ``tb/fei_tile_tb.sv``, listed as an ``[[extra_bench]]`` of
its sign-off with two runs (``+seed=1`` and ``+seed=2``, 930 and 946
cycles). It plays the head and the turn at tile 7 and checks every cycle of the
ring, schedule bus, request chain and reset chain outputs against the
interface's new table of the tile's ports, 110 packets through the ring with
86 responses (register writes and read-backs after reset and after a 1-cycle
and a 5-cycle reset among them), and the idle word through the data path 11
cycles after each accepted word. Against the RTL with ``fwd_out_valid`` set by
reset, the bench of ``465ddae`` failed with 20 errors, the first ``ring_fwd_out_valid high in reset
without a valid forward input in the cycle before``. Six more one-line
changes (return and schedule valids set by reset, no increment of the node
byte on return, a request valid of 2 after reset, a claim that ignores bit 7,
``rst_out`` wired to ``rst_in``) each failed it.

``signoff run --only bench,coverage,mutants -j 2`` at both levels, on the
commits that add the two tests (``5f9e406`` and ``465ddae``), and again for
the tile with the reset traffic (same verdicts, 108 caught by ``+seed=1``):

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - With the new tests
     - Survivors
   * - ``fei_tile``
     - all
     - 30 of 30
     - 30 of 30
     -
   * - ``fei_tile``
     - control
     - 18 of 20
     - 19 of 20 (18 by the top's bench alone, which is what binds at a
       release)
     - 103
   * - ``fei_top``
     - all
     - 27 of 30
     - 28 of 30 (24 caught by ``+test=input``)
     - 3, 5
   * - ``fei_top``
     - control
     - 20 of 20
     - 20 of 20
     -

Coverage by the bench of each level did not change: tile 100% of lines and
99.4% of branches, top 100% and 99.3%. With the tile bench and its reset
traffic the tile reaches 100% of its 340 branches, since packets cut by a
reset leave the ring node's two remaining branches (a forward or return byte
without a start while no packet is in progress) taken.

``signoff run --only gatesim`` passes at both levels with the new top bench
(22 of 22 runs each, on the synthesized and the final netlists of the build at
``f780225``). Sign-off's gate-level simulation does not run an extra bench, so
the tile bench was built by hand with Verilator on the routed tile netlist and
the cell models that the tile's gate-level check wrote, and both runs pass
from all ones and from three random starts.

The tile bench also drives random bytes, entries and requests into every
reset, always in the cycle in which ``rst_in`` is 1 and ``rst_out`` still 0,
the last cycle with ``rst_out`` at 1 and the cycle in which it falls, and
holds the interface's rule exactly: whatever arrives while ``rst_out`` is 1
is dropped, and the rest is passed on. On scratch copies of the RTL, a
forward ring, schedule bus or request register that passes its input on in
reset each failed it, as did a ring node reset one cycle early; the first
three passed the bench without the reset traffic. Both runs pass on the
routed tile netlist from all ones and three random starts. The first reset has no cycle with ``rst_in`` at 1 and
``rst_out`` at 0, since ``rst_in`` is 1 from the start.

Not checked by the tile bench: gaps between the bytes of one packet, and the
effect of an entry for a slot that is not active.
Survivors 103 (5 at the top) and 3 remain, equivalent at the ports as above.
