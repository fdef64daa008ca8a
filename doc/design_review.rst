Monreale-FEI design review
==========================

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it and who worked concrete cases through it. A
second reading of the plan later added six cases. Each finding below gives the
failing case, its severity, the fix now in the specification, and the test or
run that covers it. Bench runs are named by their plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A frame ending with T0 in block 0 has 64 trailing zero bytes, which six
       binary correction steps cannot reach, so one good 64-byte frame in eight
       failed its check.
     - serious
     - The check compares the closing state with the residue advanced by the
       same count, from a table of 64 constants, and needs no correction.
     - bench ``+test=positions`` (terminates at all 64 positions, no FCS error
       counted); model case ``terminate``
   * - R2
     - A truncation point inside a lane cannot get its FCS from the eight lane
       terms (a 64-byte frame from block 7 cut at offset 29 is wrong for 7
       offsets in 8).
     - serious
     - A cut lane, masked after byte N-1, joins the combine network. The loop
       runs on the unmodified frame.
     - bench ``+test=actions`` (every offset mod 8, both FCS kinds); model case
       ``truncate``
   * - R3
     - With ports 0 to 5 disabled, the request and schedule-bus registers of
       their tiles stopped, so ports 6 and 7 underran in every frame.
     - serious
     - The ring node and every feedthrough register are on the ungated branch.
     - bench ``+test=partial``
   * - R4
     - Gates blocked the synchronous reset and ring writes, a disabled tile kept
       stale state through a core reset, and a disable mid-frame froze
       ``pcs_valid`` with a partial frame.
     - serious
     - Reset and ring access enter every gate enable, a disable drains the
       stages before the root gate closes, and an enable clears the frame, CRC
       and slot state first.
     - four-state reset simulation with ports disabled through reset (first
       full pass); bench ``+test=enable``
   * - R5
     - One list pointer per port could not feed concurrent slots, and an entry
       naming an unarmed rule blocked the port.
     - serious
     - Each slot walks its own list, requests carry slot and index, entries
       return tagged, and an entry naming an unarmed or absent rule is skipped
       and counted.
     - bench ``+test=schedule``; model case ``schedule``
   * - R6
     - Clearing a ring queue from two separate synchronizers replayed stale
       bytes, and a response could reach ``ring_out`` without its start.
     - serious
     - A reset of either domain holds both sides of both queues until both
       pointers are clear, and the head discards bytes until the next start of
       packet.
     - bench ``+test=resets``
   * - R7
     - Three inverse-shift steps in one stage do not fit 1 ns at SS.
     - serious
     - The check needs no correction (R1), and the truncation correction takes
       two steps a stage over S5 to S7.
     - placed timing of the tile at SS, correction path reported in the run
       records
   * - R8
     - The output budget could not absorb the clock's insertion delay from a
       west-end clock entry.
     - serious
     - Budgets count from the mean clock arrival, the top's registers are
       balanced to the tiles' port registers, and ``core_clk`` enters at the
       middle of the south edge.
     - sign-off timing of the top and flat timing across both levels (first
       full pass)
   * - R9
     - A 48-bit counter read in two halves could tear at a wrap of the low half.
     - minor
     - A read of a low half captures every counter of the tile.
     - bench ``+test=ring`` (counter loaded near the wrap, both halves read
       during traffic)
   * - R10
     - A schedule entry written in two halves could be fetched half new.
     - minor
     - The head stages the low half and writes 64 bits with the high half.
     - bench ``+test=schedule`` (entry rewritten while fetched)
   * - R11
     - The platform's memory model ORs writes into the array.
     - minor
     - The project simulates the macro with its own model that overwrites.
     - bench ``+test=ring`` (entry rewritten with fewer bits set and read back)
   * - R12
     - The ring output port count was wrong.
     - minor
     - Corrected in the port table.
     - port list of the interface document
   * - R13
     - Two columns of four memories do not fit the strip height with halos.
     - minor
     - Three columns of three, three and two (126 um).
     - floorplan check of the top (macro placement and halos)
   * - R14
     - The tile's 0.4% IR share is tight with M1 rails and a wide strap pitch.
     - minor
     - M1 and M2 rails, M5 and M6 straps at about 5.4 um pitch.
     - sign-off IR check of the tile (first full pass)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A frame cut at 50 that ends in lane 3 and a new frame from lane 5 cut
       at 12 put two truncation points in one word, but the engine had one cut
       term and one correction.
     - serious
     - Two cut lanes, two cut states and two correction pipelines, one for the
       open frame and one for the new frame.
     - model case ``two_cuts``; bench ``+test=actions``
   * - S2
     - A reset of one domain took effect before the other side of the ring
       queues stopped, so the core could pop a stale byte, and bytes were
       accepted while the core was already in reset.
     - serious
     - Each domain takes the other's reset pin with asynchronous assertion and
       holds its queue sides at once, before any pointer can move, and
       ``ring_in_ready`` falls at once with either reset.
     - bench ``+test=resets``
   * - S3
     - A block error found after a truncation had been sent cannot make the
       frame pass unchanged within the latency.
     - minor
     - A block error cancels only changes not yet made. After a cut, idles
       continue to the received terminate or the next start, and the
       injection stays counted.
     - model case ``late_error``
   * - S4
     - Disabling a port mid-frame sent the PCS a frame without a terminate.
     - serious
     - A disable accepts words until the open frame closes and replaces every
       later block by an idle. After an enable, blocks are replaced by idles
       until the first start.
     - bench ``+test=enable``
   * - S5
     - The schedule enable sat in the head, where the slots could not see it,
       so a slot could wait forever for an unanswered request.
     - serious
     - ``SCHED_EN`` is a bit of each tile's ``CTRL`` register, and the head
       answers every request it receives.
     - bench ``+test=schedule``
   * - S6
     - A flip and a truncation on one frame, or two truncations at one offset,
       had no defined result.
     - minor
     - Only the winning truncation's mask applies, flips of the received FCS
       are dropped, and at equal offsets the lowest slot wins.
     - model cases ``combine_cut`` and ``combine_cut_flip``; bench
       ``+test=actions``

Outcome of the layout runs
--------------------------

The findings whose test is a layout run were checked in the first full pass.

.. list-table::
   :header-rows: 1
   :widths: 5 55 40

   * - Id
     - Outcome
     - Run
   * - R7
     - Holds. The correction stages S5 to S7 are not among the ten worst pairs
       of buses of the placed tile at SS (worst +28.4 ps, S0 to S1; tenth
       +67.8 ps), and the routed tile's worst setup paths are port paths.
     - ``make tile-place`` and the tile's sign-off slack check
   * - R8
     - Open. The gap between the top's view-based and flat timing is
       closed: the tile's views had been written on parasitics annotated
       straight from ``extract_parasitics``, which gave the routed tile's
       nets a third or less of their capacitance, so the FF view's hold
       arcs came out about 70 ps short; written through a SPEF, flat hold
       into the tiles on the fourth clean build is -2.4 ps at FF, where the
       second pass read -33.6 ps. The port budgets themselves are not met:
       flat setup into the tiles is -40.3 ps at SS (211 endpoints), and the
       top's sign-off reads -34.8 ps. The ECO's balance of the top's
       registers against the tiles read hold -48.9 ps and setup +61.8 ps
       into the tiles, and one chain buffer moves them by 10.2 ps at FF and
       18.2 ps at SS, so no balance meets both; the hold repair of the rest
       took 2,854 buffers and the same paths' setup.
     - whole ``signoff`` run of the top, ``make flat-timing``
       (``runs/clean_build.rst``, fourth attempt)
   * - R13
     - Holds. The eight memories in columns of three, three and two fit the
       strip with their halos, each column's pins facing east into a gap of
       17.28 um of its own, and the top's floorplan check passes on the
       placed top of the second pass (851.04 x 223.56 um).
     - ``make check-top`` on the placed top
   * - R14
     - Holds at the frozen outline, with M5 and M6 straps at 4.32 um: at
       the windowed full load of 36.0 mW, 1.7 times the plan's 21.5 mW, the
       tile drops 0.254% against its 0.4% share. The first pass, with straps
       at 5.4 um, dropped 0.412% on VSS.
     - the tile's sign-off IR check

Input register
--------------

The generator inputs are registered at the tile's pins in a stage of their
own (IN), and the block classes are decoded between that register and S0,
which grows the tile to eleven stages. The change was reviewed against the
specification and the interface document by working cycle-by-cycle cases
through the RTL and a short simulation of one tile.

With a frame open and words back to back, the word that holds the terminate
is decoded by S1 two cycles after it is accepted, so ``gen_ready`` falls in the
fourth cycle after that word and three more words are accepted (two before
the change). All three leave as idle blocks 11 cycles after they were
accepted, and the root gate closes two cycles after the last of them leaves.
The same holds with gaps of one to four cycles between words, and with a
terminate that a start follows in the same word. With no frame open, every
word accepted after the disable is replaced whole, a start included. After an
enable, the clear cycle empties the input register with the other stages,
``gen_ready`` rises one cycle later, and blocks are replaced until the first
start. A word offered in the first ready
cycle after a reset is accepted and leaves 11 cycles later, and a reset in
mid-frame drops the word accepted in the cycle in which ``rst_in`` rises with
the rest of the pipeline. A word accepted in the last ready cycle of a disable
sits alone in the input register when flushing begins, and the root gate waits
for it because ``empty`` includes ``pin_valid``. A copy of the RTL without that
term closes the gate on the word. Quiet words are still decided at S1 from S0
and the frame state. The bench measures a latency of 11 cycles and a
throughput of 100%. None of these cases failed. The scan chains did.

The bench's enable run covers the disable and enable cases. It includes 24
rounds of single idle words 12 cycles apart, which move by a cycle a round
against the disable, so that some rounds leave a word alone in the input
register as flushing begins. The bench's resets run and the four-state reset
simulation cover the resets.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15
     - The tile with the input register synthesizes to 9,634 flops (9,105
       before, plus 528 data flops and ``pin_valid``), and 24 chains of at
       most 400 hold 9,600. The scan stitch stage stops with ``9634 scan flops
       do not fit 24 chains of 400``. The specification's count of about 8,800
       flops (8,200 before the change) is low.
     - serious
     - 25 chains in each tile, at most 386 flops a chain, which widens the
       top's scan ports to 208 bits. The flop count in the specification is
       taken from the synthesized netlist.
     - scan stitch stage of the tile, and the CI check of the placed tile
       against the scan targets
