Monreale-FEI specification
==========================

Monreale-FEI is the frame error injector of a network tester ASIC. It sits
between the traffic generator array and the PCS array, receives eight streams
of unscrambled 64b/66b blocks, one per 400G port, and passes each stream on with
errors injected into chosen frames. It is built in ASAP7 for a core clock of
1.0 GHz at the SS corner (0.63 V, 100 C).

What is seen at the ports and registers is given in the interface document
(Monreale-FEI interface). This document gives the structure that produces it,
the floorplan and clocking, and the budgets.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Copies
     - Contents
     - Planned cells
     - Signal layers
   * - ``fei_tile``
     - 8
     - block decoder, CRC-32 engine, injection unit with ``RULES`` rules and
       slots, re-encoder, counters, ring node, schedule client, port control
     - 50,000
     - M1 to M6
   * - ``fei_top``
     - 1
     - eight tiles, eight schedule memories (``fakeram_256x64``), fetch
       arbiter, ring head, reset synchronizers, port buffers
     - 10,000 of its own
     - M1 to M7

``RULES`` is 2, within the accepted range of 2 to 8, and does not change the
tile's throughput. It was set after the first synthesis, which gave 71,379
cells at 4 rules and 65,408 at 2, so 2 brings the tile nearest the first
estimate of 28,000 cells. The data path, not the rule count, sets the tile's
size: the ten CRC lane reductions, the correction pipelines and the per-byte
change planning and merge of 528-bit words take over 45,000 cells. The RTL at
freeze synthesized to 49,502 cells at two rules, so the tile is planned at
50,000 cells. Sign-off allows 1.5 times the planned size at each level.

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Hold and setup uncertainty
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - 10 ps, 30 ps
   * - ``ring_clk``
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns
     - 10 ps, 30 ps

In ``shift`` both ``scan_en`` and ``test_mode`` are 1.

Tile pipeline
-------------

The tile never stalls. Each of its eleven register stages advances in every
cycle, and a cycle without a word travels as a bubble, so a word at the input
pins in cycle c is at the output pins in cycle c+11. The requirement allows 12,
which leaves one stage for timing repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - IN
     - input register at the pins, with no logic ahead of it
   * - S0
     - class of each block (data, idle, other control, start, terminate and its
       length, ordered set), clocked only when a word is accepted
   * - S1
     - block decode: class of each block, sync header check, frame tracking and
       byte count, data bytes normalized into lanes, CRC byte masks, the two
       cut lanes, offer of a new frame to the slots and the change plan of the
       word
   * - S2
     - CRC term of each lane and of the two cut lanes, first lane-shift step of
       the cut terms
   * - S3
     - word terms of the open and the new frame, prefix terms of the cuts, last
       two lane-shift steps of the cut terms
   * - S4
     - CRC state register (the loop), closing state and the two cut states
   * - S5
     - residue compare of the closing frame, correction steps of 1 and 2 bytes
   * - S6
     - correction steps of 4 and 8 bytes
   * - S7
     - correction steps of 16 and 32 bytes, new FCS
   * - S8
     - merge and re-encode: FCS flips, new FCS bytes, bad block types and
       control codes, new terminate, idle fill, idle rebuild
   * - S9
     - output register driving the pins

Lanes
~~~~~

Block b of a word is lane b. A lane is normalized at S1 so that byte k of a
lane is the frame's byte at word position 8b+k: a data block's payload as it
is, and a terminate block's data bytes moved down by one byte. No lane ever
holds bytes of two frames, because a start block is a block of its own and a
terminate block holds only the tail of the frame that it closes. Each lane is
therefore of the *open* frame (open when the word begins), of the *new* frame
(started in the word and open at its end), or of neither.

With frames of 64 bytes or more a word holds at most one terminate and one
start, in that order. Runts can put more in one word. A runt that closes in
the word where it starts is decoded and counted but never offered, checked or
changed, so the CRC engine serves only the frame open at the start and the
frame open at the end of a word.

Idle blocks move down the pipeline as a flag, and S8 rebuilds them. The data
registers of such a lane are not clocked.

CRC engine
~~~~~~~~~~

Write M for the 32 x 32 matrix over GF(2) that advances the reflected CRC state
by one zero byte, ``A_b`` for the 32 x 64 matrix that gives the state of
lane b's eight bytes from a zero state advanced to the end of the word, and
``E_b = A_b * lane_b``. The state of a frame at the end of a word is then

* ``crc' = M^64 * crc ^ D_open`` for a word inside the frame, where ``D_open``
  is the XOR of ``E_b`` over the open frame's lanes, and
* ``crc' = K[s] ^ D_new`` for a frame that starts in lane s, where
  ``K[s] = M^(8*(7-s)) * 0xFFFFFFFF`` and ``D_new`` is the XOR over the new
  frame's lanes.

The loop register at S4 is the only feedback path. It holds one
matrix-vector product, an XOR and a select, and updates only on valid words.

When the open frame closes in a word, the bytes after its end are zero in its
lanes, so ``M^64 * crc ^ D_open`` is the frame's true final state advanced by
z zero bytes, where z (1 to 64) is the number of word positions after its last
byte. z is 64 for a T0 in lane 0, where none of the word's bytes belongs to the
frame. A good frame ends at the residue R = ``0xDEBB20E3``, so the check
compares the closing state with ``M^z * R`` from a table of 64 constants, and
needs no correction.

A truncation at N keeps bytes 0 to N-1. Let p (0 to 63) be the word position
of byte N-1 and c = p / 8 its lane. S1 passes lane c with the bytes after p
cleared as a cut lane. S2 reduces it with ``A_7`` and takes a conditional
step of 8 bytes, and S3 takes the steps of 16 and 32 bytes, which shifts it to
lane c and gives its term ``E_cut``. For the open frame the cut state is
``M^64 * crc ^ E_cut ^ XOR(E_b, b < c)``, and for the new frame it is
``K[s] ^ E_cut ^ XOR(E_b, s < b < c)``. A truncation at 0 is a cut in the start
word at p = 8s+7, whose lane is empty. The cut state is the truncated frame's
state advanced by 63-p bytes, so S5 to S7 multiply it by ``M^-(63-p)`` in six
binary steps, two to a stage, and complement it into the new FCS.

Two truncations can fall in one word, one of the open frame and one of the new
frame (for example, a 64-byte frame cut at 50 that ends in lane 3 and a frame
starting in lane 5 cut at 12). The engine therefore has two cut lanes, two
cut states and two correction pipelines.

The matrices are computed by constant functions in the RTL. Each output bit
of a product is an XOR tree over the input bits whose matrix entry is 1, so
each lane first reduces its 64 bits to 32 within its own width, and only the
ten 32-bit terms cross the tile to the combine network.

Change plan and merge
~~~~~~~~~~~~~~~~~~~~~

At S1 the decoder knows the open frame's record (the selections taken at its
start) and, for a new frame, the record that the slots give in the same cycle.
From these and the frame's byte count it plans the word: which lanes get a bad
block type, which bytes are FCS bytes to flip, where a bad control code lands,
where each cut lies, and which blocks are replaced by the enable sequence. A
bad block type at or after a pending truncation is planned as conditional.

S8 carries out the plan on the original blocks. It decides each truncation
when the word holding byte N-1 reaches it: at once when byte N+4 lies in the
same word, and otherwise from the next valid word, which is in S1 to S6 if no
more than 5 invalid cycles separate the two. It then writes the new FCS bytes,
builds the new terminate block and fills with idles until the received
terminate or the next start, carrying whatever spills into the next word in
its own state. The received FCS bytes that lie in the word before a terminate
are flipped by the same look-ahead. Within a block, flips are applied first,
then a bad block type, then a bad control code.

Rules, slots and selection
~~~~~~~~~~~~~~~~~~~~~~~~~~

A rule is a register definition (armed bit, action, FCS mask, code) with its
own injection counter. A slot walks its own list in the port's schedule memory
and holds a current entry, a prefetched entry, a frame count and a repeat
count. Each slot's state gives, before a frame arrives, whether it will select
the next offered frame and with which rule and offset, so S1 can plan a frame's
first word in the cycle that decodes its start. The slots update their counts
at the edge that ends that cycle.

Fetch protocol
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bus
     - Direction
     - Fields
     - Register stages
   * - request chain
     - west, tile to head
     - eight positions, each valid, slot (3 bits), index (8 bits)
     - one in each tile
   * - schedule bus
     - east, head to tile
     - valid, hop (3 bits), slot (3 bits), entry (64 bits)
     - one in each tile

Each tile drives position 0 of its request output with its own request and
moves positions 0 to 6 of its input to positions 1 to 7, so the position of a
request at the head is the number of its port. A tile sends at most one
request a cycle, and each slot has at most one outstanding. The head keeps
every pending request, serves one a cycle in round-robin order over the ports,
reads that port's memory, and sends the entry east with the hop count set to
the port. Each tile passes on an entry whose hop is not 0 with the hop
decremented, and takes the one whose hop is 0.

Worst-case fetch latency is 8 hops west, up to 8 x ``RULES`` cycles in the
arbiter, two cycles in the memory and the head, and 8 hops east, or 51 cycles
at ``RULES`` = 4, and 35 at 2. The interface promises 60.

Register ring
~~~~~~~~~~~~~

The ring moves one byte a cycle with a sop and a valid bit. It leaves the head,
runs east through the forward register of every tile, turns at tile 7 (the top
connects tile 7's forward output to its own return input), runs west through
every return register and re-enters the head. On the forward path each tile
decrements bits 6:0 of the node byte, and claims the packet when it sees 1
with bit 7 clear, setting bit 7. On the return path each tile increments
bits 6:0, so the node byte comes back as it was sent, with bit 7 as the
acknowledge. A tile that claims a packet substitutes its read data in bytes 4
to 7 as they pass, and applies a write when byte 7 passes. Each tile therefore
adds one cycle each way and the packet never stops inside a tile.

The head assembles each request from the inbound queue, executes node 0
requests itself (waiting for a free memory cycle, since fetches come first),
and lets a packet into the ring only while the outbound queue has room for
8 more bytes than are already in flight.

Resets and enables
~~~~~~~~~~~~~~~~~~

``core_rst_n`` and ``ring_rst_n`` are synchronized in the top with
asynchronous assertion and synchronous release, and ``test_mode`` bypasses
both synchronizers. Each synchronizer has two stages, so a release takes
effect at the second rising edge of the domain's clock after the pin rises.
Everywhere else the resets act synchronously, because no
ASAP7 scan flop has an asynchronous reset. The core reset reaches the tiles
through one register in the head and then a chain with one register in each
tile, so tile k enters and leaves reset k+2 cycles after the head.

Each domain also synchronizes the other domain's reset pin with asynchronous
assertion. Each side of each ring queue holds its pointer at 0 and shows empty
(and ``ring_in_ready`` low) while its own reset or the other domain's reset is
asserted, and is released only once its own and the other reset are released
and the other side's synchronized pointer reads 0. A reset of either domain
therefore stops both sides of both queues before any pointer moves, because a
pointer crosses through two registers and the hold through none, and neither
side starts again until both pointers are cleared. The path from each pin
through the other domain's synchronizer to that side's pointer, release and
ready registers must take less than one core period. The head then discards
bytes until the next start of packet in both directions. Discarding to the
next start alone would let a whole stale response through, so after either
reset the head also sends nothing into the ring and drops every returning
byte for 31 core cycles, longer than a packet takes to go round the ring.

Disabling a port is done by the tile's port control. It keeps ``gen_ready``
high until S1 has seen the open frame close, asks S1 to replace every later
block with an idle, drops ``gen_ready``, waits until the eleven stages hold
no word, and then closes the tile's root clock gate. Enabling opens the gate,
clears the frame, CRC, merge and slot state for one cycle and then raises
``gen_ready``. The ring node, the registers, the counters and every
feedthrough register (ring forward and return, request chain, schedule bus,
reset chain) are on the ungated branch, each gated by its own valid or enable,
so a disabled tile never cuts off its neighbours.

Clock gating
~~~~~~~~~~~~

Every clock gate is the kit's ICG cell behind the wrapper ``fei_clock_gate``,
whose test enable is ``scan_en``. Every gate enable includes the synchronous
reset, and the gates of registers that the ring writes include the ring
access, so no register misses a reset or a write. Rule slots, counters and
registers are gated by their own enables. The target is 85% of flops behind a
gate.

The input register stands behind the root gate alone, and its enable is the
root gate's. Every input pin of the generator interface drives one flop and
nothing else, so no gate enable or block class is computed from the pins. In
the first routed tile a gate's clock pin saw the edge about 200 ps before the
mean arrival at the registers, which leaves an enable taken from the pins too
little time, and the block classes between the pins and S0 took the whole
input window of the fourth full build (setup -18.9 ps at SS). The accepted word
is registered beside the data (``pin_valid``), and S0 is gated by that
register.

A word is quiet when all eight of its blocks are idle blocks, no frame is open
and no bad control code waits for lane 0. A quiet word changes no frame state,
is not counted and leaves the tile as eight idle blocks. S1 decides this from
the S0 register and the frame state, not from the input pins.

Every stage from S1 to S8 carries a live flag beside its valid bit, both on the
ungated branch. The live flag is the valid bit cleared for a quiet word. The
decoder's frame state and change plan, the plan and lane registers of S2 to S8
and the CRC stages, loop and corrections are gated by the live flag, and the
lane registers also by their lane's idle flag. A quiet word therefore clocks
none of them, and the CRC engine sees it as a bubble. The registers keep the
last live word's values, which nothing reads for a quiet word. The look-ahead
at S8 still takes a quiet word as the next valid word, with its live flag
standing for the answer of no cut and no flip.

Each lane of the S9 output register has its own gate and a flag that records
whether the lane holds the idle block. A valid word clocks the lane unless the
lane already holds the idle block and the word leaves it idle, so the pins see
exactly the word they would otherwise get. In the idle workload only the input
register, S0, the valid and live flags and the ungated control are clocked.

Scan
~~~~

Scan is full and muxed-D. The flow swaps each flop for a scan flop and
stitches chains by location, each inside one clock domain, so no lock-up latch
is needed. The tile declares ``SCAN_CHAINS`` = 25 chains in its RTL for
9,634 flops, 386 or fewer to a chain against the limit of 400. The 24 chains
of the frozen RTL held its 9,105 flops, but not the 529 of the input register
as well. The top declares 8 chains of its own. The synchronizer flops are not
scanned.

Top
---

One ``fakeram_256x64`` per port, behind the wrapper ``fei_sched_ram``, holds
the lists of that port's slots. A memory is enabled only for a fetch or a ring
access. The platform's simulation model ORs a write into the array, so the
project simulates the macro with its own model that overwrites.

Floorplan
---------

The block is a strip of about 4:1 between the generator array on its south
edge and the PCS array on its north edge. From west to east it holds the top
region and the eight tiles in port order with 10 um channels between them.

Tile
~~~~

The plan's outline of 64 x 160 um came from an estimate of 28,000 cells. The
first synthesis at two rules gave 65,408 cells, and the data path then shrank
to 50,111 cells, which the first routed tile (82.08 x 205.2 um) holds in
9,127 um2 of cells with its taps, port, repair, clock and hold buffers. At
52% utilization of the core, which lies 1.08 um inside the outline on every
side, that area needs a core of 17,550 um2. A 1:2.5 outline of
85.104 x 212.76 um (the width on the 0.432 um column grid, the height on the
0.27 um row grid) has a core of 82.944 x 210.6 um, or 17,468 um2, which the
same cells fill to 52.2%.

The tile built at that outline from the frozen RTL holds 8,815.5 um2 of cells
and taps after its ECO, 50.5% of the core, because scan chains stitched
within each clock gate's group need half the hold buffers of the first pass.
At 52% that area needs a core of 16,953 um2. The 1:2.5 outline of
83.808 x 209.52 um (194 columns of 0.432 um, 776 rows of 0.27 um) has a core
of 81.648 x 207.36 um, or 16,930.5 um2, which the same cells fill to 52.1%.
This is the frozen outline. With it the tiles stand at a pitch of 94.176 um
with 10.368 um channels, and the strip is 851.04 x 223.56 um (3.8:1).

The south edge carries ``gen_data`` in bit order with block 0 at the west end,
then ``gen_valid``, ``gen_ready`` and the scan inputs. The north edge carries
``pcs_data`` in the same order, ``pcs_valid`` and the scan outputs. About 555
pins on an 85 um edge give one pin per 0.31 um on each of M3 and M5, the two
vertical layers that the pins alternate on. The west edge carries the clock,
the reset chain input, the forward ring input, the return ring output, the
schedule bus input and the request output, and the east edge the matching
opposite ends.

Inside the tile the data path runs from south to north, lanes lie west to
east in bit order, and the stages are stacked from south to north, the input
register in a band along the south pins and then S0 to S9.
The CRC combine network, the loop, the corrections and the rule slots sit in a
band across the middle. The ring node and the feedthrough registers lie along
the west and east edges.

Strip
~~~~~

With the frozen tile outline (83.808 x 209.52 um) the strip is
851.04 x 223.56 um (3.8:1). The top region at the west end is 103.248 um
wide and holds the ring and reset ports, the head, the arbiter and the eight
memories in three columns of three, three and two. Each memory is
16.72 x 42 um and mirrored so that its pins face east, and each column is
followed by a gap of 17.28 um of rows (17.664 um after the last) for the
logic that meets its pins, so no two columns' pins share a gap. The tiles
stand at a pitch of 94.176 um, a multiple of the 0.432 um column grid so
that every tile pin meets the top's tracks, which leaves channels of
10.368 um. Bands of 22 rows (5.94 um) run along the
south and north edges for the port buffers, and they are the only horizontal
top-level routing outside the top region. Each ``gen{k}`` and ``pcs{k}`` port
lies directly below or above the matching tile pin. The channels carry only
the hops between neighbouring tiles and the clock spur to each tile. Rows under
14 um wide beside a macro get no tap cells from the flow, so the channels get
taps placed by script.

Clocking
~~~~~~~~

``core_clk`` enters at the middle of the south edge, between tiles 3 and 4.
The tile tree is a binary tree of root-cell buffers in the south band: a
buffer at the pin, one midway along the row of tile clock pins, then halves,
quarters and eighths, each branch as long as its mirror, and a leaf buffer in
each channel beside the tile's clock pin. The register tree of the top's own
flops is built by the tree builder in the top region, and its root is
reached from the pin by a trunk of root-cell buffers no further apart than a
tile pitch, along the south band and up into the region. Each schedule
memory has a buffer beside its clock pin, fed from the net that feeds the
nearest ungated leaf buffer, so it is clocked at a leaf's depth.

The tile's timing view clocks its registers later than its pin by its
insertion delay. A chain of delay buffers beside the register tree's root
delays the top's registers until the tiles' registers lead their mean arrival
by 55 ps at FF on the tree stage's estimates. The generator inputs and the
PCS outputs count their hold budget of zero from that mean, and the lead
leaves hold slack on both sides. After routing, the ECO lengthens or shortens
the chain for the best worst slack on the extracted parasitics. The
insertion delays at each corner are given in the integration notes
(Monreale-FEI integration notes, Clocks). ``ring_clk`` serves only the head
and enters at the west end.

Timing budgets
--------------

Every port budget counts from the mean clock arrival at the registers, which at
the top are its own registers alone, since tiles and memories are macros.
Every input is taken as driven by ``BUFx4_ASAP7_75t_R`` and every output as
loaded with 4 fF.

.. list-table:: Port budgets in func
   :header-rows: 1

   * - Port
     - Top
     - Tile
   * - ``gen`` data and valid (input delay)
     - 450 ps
     - 700 ps
   * - ``gen_ready``, ``pcs`` data and valid (output delay)
     - 400 ps
     - 450 ps
   * - ``scan_in`` (input delay)
     - 450 ps
     - 700 ps
   * - ``scan_out`` (output delay)
     - 400 ps
     - 450 ps
   * - tile to tile (ring, requests, schedule bus, reset chain)
     - none
     - 350 ps in, 700 ps out
   * - ring ports
     - 5 ns on ``ring_clk``
     - none

The tile's output budgets are the top's plus 50 ps for the port buffer in the
band and the wire of about 10 um to the tile pin. The generator inputs are
registered at the tile's pins, so inside the tile they need only the input
buffer, the wire to the input register in the south band and its setup time,
under 100 ps at SS. The tile's input budget of 700 ps leaves it 270 ps of the
cycle after the 30 ps of uncertainty, and it leaves the top 250 ps beyond its
own 450 ps for the port buffer, the wire to the tile pin and the balance of the
tiles' clock against the top's registers. A pin that drives a flop has almost
no delay of its own for hold, and the 5% derates on an insertion of about
300 ps at FF cost a port path about 30 ps, so the top gives the tile a minimum
input delay of 40 ps: it clocks the tiles' registers at least 25 ps before its
own mean, and its port buffer adds at least 15 ps at FF. The tile then meets
hold with its input registers from 5 ps before its mean. The scan inputs
enter in the same band over the same kind of port buffer from the top's ports,
which have the generator inputs' budget, so the tile gives them the same
window of 700 ps and the same minimum of 40 ps. Every
output between tiles leaves a
register, so the driving tile keeps 300 ps for its clock-to-output and output
buffer, the receiving tile's input logic gets 650 ps, and 50 ps is left for the
channel wire. In ``shift`` every port has 5 ns each way on the 10 ns clocks,
and the generator and scan inputs keep their minimum input delay of 40 ps,
because the top drives them over the same port buffers in both modes.

The tile's inputs take at most 100 ps of slew at every corner. The tile's
timing views carry that limit on each input pin, and the top's repair and
sign-off hold each net into a tile to it. The views are scalar, so each
input's setup arc is taken at that slew and its hold arc at a sharp edge,
with the tile's own 5% derates on its data path and clock tree added to both;
the top's derates apply to the views' delay arcs.

Power and IR drop
-----------------

Estimated full load at TT is 180 mW (eight tiles at about 21.5 mW and the top
at 7.5 mW), or 1.5 W/mm2 over the strip. The estimated idle load is 9% of full
load (valid flags, ungated control, clock roots and leakage) against a limit of
18%, and the estimated partial load is 27% against 30%. The partial-load
budget holds only if a disabled tile stops its whole tree at the root and the
top's per-port logic for that port is gated too. Each schedule memory is taken
as 2 mW when enabled in every cycle and 0.05 mW when idle.

The limit of 3% static drop at 1.25 times full-load power is 2.4% at the
full-load workload, shared as 2.0% for the top and 0.4% for the tile, since the
drops add. The tile grid has M1 and M2 rails and M5 and M6 straps at
4.32 um pitch, with its supply pins on M6, and its data pins sit between the M5
straps. The top adds M7 straps over the tiles and M8 and M9 meshes fed from a
bump array at 50 um pitch with VDD and VSS in a checkerboard.
