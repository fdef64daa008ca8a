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
     - M1 and M2 rails, M5 and M6 straps at 4.32 um pitch.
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
     - Holds. In the build at ``0617e58`` (run record *Core reset fix of
       the ring head*), both levels pass sign-off and flat timing across
       both passes setup and hold at SS and FF in both modes (setup
       +14.8 ps at SS, hold +2.2 ps at FF; tile to top hold +6.4 ps at FF).
       The release build at ``9a2b601`` had missed
       hold at FF by 6.2 ps on 251 paths out of the tiles' ``pcs_data``
       registers, because the tile's model gave each output one arc from max
       analysis; the views now carry a min-delay arc beside it. Earlier
       builds: flat setup -18.9 ps into tile 0's ring input (closed by the
       views' derates), -10.0 ps into tile 7's scan inputs (closed by the
       scan inputs' window), -40.3 ps into the tiles' generator inputs
       (closed by the input register).
     - ``make flat-timing`` in the build at ``0617e58``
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

Ring read select
----------------

The fetch arbiter selects the ring's read data from the eight memory outputs
with a one-hot register (``ring_read_select``) that is loaded from
``ring_port``, bits 43:41 of the head's packet register, in every cycle. The
select had been decoded from ``ring_port`` in the cycle that used it, and that
decode led the top's worst setup path (-34.8 ps at SS, ``mem_port[0]_reg`` to
``mem_wdata[63]_reg``). The change was reviewed by working the cases below
through the RTL of the arbiter and the head, and by running the bench's ring,
schedule and resets runs with a monitor outside the bench that compared the
register with the decode of ``ring_port`` in every FILL cycle.

The head reads ``ring_rdata`` only in FILL, and it enters FILL only from an
EXECUTE cycle in which its read was granted. In EXECUTE the packet register
changes bit 55, and bits 31:0 only for a request that does not access a
memory, so bits 43:41 are the same in the grant cycle and in FILL, and the
register in FILL holds the decode of the memory that was enabled in the cycle
before. The claim holds in every case worked:

* A fetch of the same memory in the EXECUTE cycle holds ``ring_grant`` low.
  The head stays in EXECUTE, the register reloads the same value, and FILL
  follows the cycle of the grant. A fetch of that memory in the FILL cycle
  changes the memory's output only at the end of FILL.
* Two ring reads of different memories are at least 19 cycles apart, since the
  next request is collected one byte a cycle after the last response has left.
  A write goes from EXECUTE to SEND without FILL, so a read after a write sees
  nothing of it in the select.
* After either reset the head is in COLLECT and needs eight bytes from the
  inbound queue before its next EXECUTE, so the register is reloaded at least
  nine times before the first FILL and needs no reset of its own. A reset that
  takes the head out of EXECUTE or FILL drops the packet with its data. The
  four-state reset simulation passes with the register left without a reset
  value.
* In scan shift the register shifts with the head's state and packet
  registers, and functional operation starts again with a reset.

The monitor saw 94 FILL cycles with no mismatch: 45 in the ring run (all eight
memories, 26 of them reading another memory than the read before and 18 coming
after a write), and 48 in the schedule run, of which 6 had waited for a fetch of
the same memory and 6 met a fetch of it in the FILL cycle. None of these reads
comes within 40 cycles of a core reset.

The eight flops are clocked in every cycle, outside any gate. The top's own
flops at synthesis are counted below. Before the change, synthesis kept six
flops of ``last_slot[2:1]`` in the arbiter, which are constant at two rules and
sit behind gates, and it removes them now, so the share is also given without
them.

.. list-table::
   :header-rows: 1

   * - RTL
     - Flops behind gates
     - Share
   * - before the change
     - 810 of 933
     - 86.8%
   * - before the change, without the six constant flops
     - 804 of 927
     - 86.7%
   * - with the change
     - 804 of 935
     - 86.0%
   * - with the select gated by ``rst | ring_req``
     - 812 of 935
     - 86.8%

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - The bench read memories 0, 3, 5 and 7 through the ring and never 1, 2,
       4 or 6. A copy of the RTL with bit 1 of ``ring_read_select`` stuck at 0
       passed the ring run.
     - minor
     - The ring run writes one index in all eight memories and reads it back
       so that every read takes another memory than the one before, and then
       reads each memory right behind a write of the next. The same copy
       fails it with three reads of memory 1 returning 0.
     - bench ``+test=ring``
   * - R17
     - The select register is clocked in every cycle, which takes the top's
       share of gated flops from 86.7% to 86.0% against the target of 85%.
     - minor
     - Not made, since the target is met with 9 flops to spare. A gate enabled
       by ``rst | ring_req`` keeps the select through FILL, because the head
       holds its request in every EXECUTE cycle up to the grant, and gives
       86.8%.
     - flop counts of ``make top-synth``, ``make check-gating`` on the placed
       top
