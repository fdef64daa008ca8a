Monreale-FEI interface
======================

Monreale-FEI receives eight streams of unscrambled 64b/66b blocks, one per
400G port, and passes each stream to that port's PCS with errors injected into
chosen frames. This document gives what is seen at the ports and registers of
``fei_top`` and of the tile ``fei_tile``. It is the reference for the
testbench and the reference model.

Ports of fei_top
----------------

Every data port is synchronous to ``core_clk`` and every ring port to
``ring_clk``. ``RULES`` is 2 and ``SCAN_CHAINS`` (chains per tile) is 25. The
top has ``TOP_SCAN_CHAINS`` = 8 chains of its own.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous
   * - ``gen{k}_data`` (k = 0 to 7)
     - in
     - 528
     - word of eight 66-bit blocks from port k's traffic generator
   * - ``gen{k}_valid``
     - in
     - 1
     - ``gen{k}_data`` holds a word
   * - ``gen{k}_ready``
     - out
     - 1
     - port k accepts a word in this cycle
   * - ``pcs{k}_data``
     - out
     - 528
     - word to port k's PCS
   * - ``pcs{k}_valid``
     - out
     - 1
     - ``pcs{k}_data`` holds a word
   * - ``ring_in_data``
     - in
     - 8
     - register ring, byte from the host
   * - ``ring_in_sop``
     - in
     - 1
     - first byte of a packet
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_in_data`` holds a byte
   * - ``ring_in_ready``
     - out
     - 1
     - the head accepts a byte in this cycle
   * - ``ring_out_data``
     - out
     - 8
     - register ring, byte to the host
   * - ``ring_out_sop``
     - out
     - 1
     - first byte of a response
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_out_data`` holds a byte
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 208
     - bits 25k to 25k+24 feed tile k's chains, bits 200 to 207 the top's
   * - ``scan_out``
     - out
     - 208
     - chain outputs, numbered as ``scan_in``

A transfer happens on a port in every cycle in which its valid and ready are
both 1. ``pcs{k}_valid`` and ``ring_out_valid`` have no ready, so the PCS and
the host take every word and byte offered. Words presented while
``gen{k}_ready`` is 0 and bytes presented while ``ring_in_ready`` is 0 are
ignored.

In the functional mode ``scan_en`` and ``test_mode`` are 0. In the scan shift
mode both are 1 and both clocks run at 100 MHz.

Ports of fei_tile
-----------------

Tile k sits between its west neighbour (the head for tile 0) and its east
neighbour (none for tile 7, whose forward ring output the top connects to its
own return ring input). Every port is synchronous to ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``rst_in``
     - in
     - 1
     - reset chain input from the west, active high, synchronous
   * - ``rst_out``
     - out
     - 1
     - ``rst_in`` one cycle later, to the east; the tile is in reset while it
       is 1
   * - ``gen_data``, ``gen_valid``, ``gen_ready``
     - in, in, out
     - 528, 1, 1
     - as ``gen{k}_data``, ``gen{k}_valid`` and ``gen{k}_ready`` of the top
   * - ``pcs_data``, ``pcs_valid``
     - out
     - 528, 1
     - as ``pcs{k}_data`` and ``pcs{k}_valid`` of the top
   * - ``ring_fwd_in_data``, ``_sop``, ``_valid``
     - in
     - 8, 1, 1
     - forward ring from the west
   * - ``ring_fwd_out_data``, ``_sop``, ``_valid``
     - out
     - 8, 1, 1
     - forward ring to the east
   * - ``ring_ret_in_data``, ``_sop``, ``_valid``
     - in
     - 8, 1, 1
     - return ring from the east
   * - ``ring_ret_out_data``, ``_sop``, ``_valid``
     - out
     - 8, 1, 1
     - return ring to the west
   * - ``sched_in_valid``, ``_hop``, ``_slot``, ``_entry``
     - in
     - 1, 3, 3, 64
     - schedule bus from the west
   * - ``sched_out_valid``, ``_hop``, ``_slot``, ``_entry``
     - out
     - 1, 3, 3, 64
     - schedule bus to the east
   * - ``req_in_valid``, ``_slot``, ``_index``
     - in
     - 7, 21, 56
     - request chain positions 0 to 6 from the east, position i in bit i,
       bits 3i+2 to 3i and bits 8i+7 to 8i
   * - ``req_out_valid``, ``_slot``, ``_index``
     - out
     - 8, 24, 64
     - request chain positions 0 to 7 to the west, position 0 the tile's own
       request
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 25, 25
     - scan shift enable and the tile's chains

The ring, schedule bus, request chain and reset chain pass through one
register in each tile (Monreale-FEI specification, Fetch protocol and Register
ring), so each of their outputs is valid only in the cycle after the matching
input. A byte, entry or request that arrives while ``rst_out`` is 1 is dropped.
After ``rst_out`` falls, ring bytes before the next sop pass unchanged.

Blocks and words
----------------

A word holds eight blocks. Block b occupies bits ``66*b`` to ``66*b+65``,
and block 0 is sent first. Bit 0 of a block is sent first. Bits 1:0 of a block
are its sync header, written in the order of transmission as in IEEE 802.3
clause 49: a data block carries ``01`` (bit 0 is 0, bit 1 is 1, so
``blk[1:0] == 2'b10``) and a control block carries ``10``
(``blk[1:0] == 2'b01``). Headers ``00`` and ``11`` are invalid. Byte i
(0 to 7) of the payload is ``blk[2+8*i +: 8]``. Byte 0 of a control block is its
block type.

.. list-table:: Block classes
   :header-rows: 1

   * - Class
     - Sync header
     - Type byte
     - Content
   * - data (D)
     - ``01``
     - none
     - eight data bytes
   * - idle
     - ``10``
     - ``0x1E``
     - eight control codes, all ``0x00``
   * - control (C)
     - ``10``
     - ``0x1E``
     - eight control codes, at least one not ``0x00``
   * - start (S)
     - ``10``
     - ``0x78``
     - seven bytes of preamble and SFD
   * - terminate T0 to T7
     - ``10``
     - ``0x87``, ``0x99``, ``0xAA``, ``0xB4``, ``0xCC``, ``0xD2``, ``0xE1``, ``0xFF``
     - Tj holds j data bytes in payload bytes 1 to j, then 7-j reserved bits
       (sent as 0) and 7-j control codes
   * - ordered set (O)
     - ``10``
     - ``0x4B``
     - passed unchanged
   * - error (E)
     - ``00`` or ``11``, or ``10``
     - any other type byte
     - passed unchanged

A control code is 7 bits wide. In a control or idle block, code i (0 to 7) is
``blk[10+7*i +: 7]``. In a Tj block with j at most 6, the codes are those of
lanes j+1 to 7, and code j+1, the first code after the frame's last data
byte, is ``blk[17+7*j +: 7]``. The idle block is therefore
``{56'b0, 8'h1E, 2'b01}``.

A frame begins with a start block and ends with a terminate block, with only
data blocks between them. Frame byte 0 is payload byte 0 of the first block
after the start block, and the frame's bytes follow in order of transmission,
so that a frame of length L holds bytes 0 to L-1, of which the last four are its
FCS. A frame of 64 bytes or more spans at least two words. A frame shorter than
64 bytes is a runt.

Frame check sequence
~~~~~~~~~~~~~~~~~~~~

The CRC is IEEE 802.3 CRC-32 in its reflected form: the state starts at
``0xFFFFFFFF`` and each byte b updates it as
``crc = (crc >> 8) ^ T[(crc ^ b) & 0xFF]`` with the table of polynomial
``0xEDB88320``. After bytes 0 to L-5, the FCS is ``F = ~crc`` and byte L-4+i
of the frame is ``F[8*i+7:8*i]``. Run over a good frame including its FCS, the
state ends at the residue ``0xDEBB20E3``.

Input contract
~~~~~~~~~~~~~~

At most 4 cycles in which port k accepts no word may fall between two words of
one frame. A longer gap is counted (``CNT_GAP``) and changes nothing else,
except the two cases of look-ahead below, which reach only 5 invalid cycles.

Data path
---------

Every word accepted at ``gen{k}_data`` in cycle c leaves at ``pcs{k}_data``
in cycle c+11 with ``pcs{k}_valid`` set, in order, and no other words leave.
While ``pcs{k}_valid`` is 0, ``pcs{k}_data`` holds the last word sent (its
value is unspecified from reset to the first word). The tile never stalls a
word, so ``gen{k}_ready`` depends only on reset and on the port enable.

Each block leaves unchanged unless one of the rules below changes it.

Decoding and counting
~~~~~~~~~~~~~~~~~~~~~

Blocks are taken in order of transmission across words. Outside a frame,
idle, control and ordered set blocks are normal, a start block opens a frame,
and data, terminate and error blocks are block errors. Inside a frame, a data
block adds 8 bytes, a terminate Tj adds j bytes and closes the frame, a start
block is a block error that abandons the open frame and opens a new one, and
idle, control, ordered set and error blocks are block errors that leave the
frame open.

A frame is *marked bad* in the word in which it gets a block error, and in the
word in which it closes as a runt. A frame that closes with 64 bytes or more
and was never marked bad is *well formed*. Only well-formed frames are
checked. A frame's byte count saturates at 16383.

.. list-table:: Counted events
   :header-rows: 1

   * - Counter
     - Adds
   * - ``CNT_FRAMES``
     - one for each start block accepted (up to 8 a word)
   * - ``CNT_FCS_ERR``
     - one for each well-formed frame whose CRC over all its bytes does not end
       at the residue
   * - ``CNT_BLOCK_ERR``
     - one for each accepted word that holds at least one block error
   * - ``CNT_RUNT``
     - one for each frame that closes with fewer than 64 bytes
   * - ``CNT_GAP``
     - one for each run of 5 consecutive cycles without an accepted word while a
       frame is open (a longer run counts once)
   * - ``CNT_UNDERRUN``
     - one for each active slot that has no current entry when a frame is
       offered
   * - ``CNT_SKIPPED``
     - one for each schedule entry dropped because its rule is absent or not
       armed
   * - ``CNT_INJ[r]``
     - one for each frame selected for rule r by one or more slots

Counting is done on the stream as received, before any change, except that
blocks replaced by the port enable sequence (below) are not decoded or
counted. The check of a frame is unaffected by injection into it.

Selection
~~~~~~~~~

A frame is *offered* to the port's schedule slots when the word in which its
start block arrives ends with that frame still open. A frame that closes in
the word in which it starts is a runt and is not offered. Each active slot with
a current entry counts offered frames and selects a frame as described under
schedule slots. The selection names a rule, and the rule's action, FCS mask and
code are taken at the start block, so a later change of the rule affects only
frames offered later. A frame selected for a rule that is not armed at the
start block gets nothing from that slot and is not counted.

Actions
~~~~~~~

``offset`` below is the entry's offset field.

.. list-table::
   :header-rows: 1

   * - Action
     - Code
     - Change
   * - FCS flip
     - 0
     - XOR the rule's mask into the received FCS: byte L-4+i is XORed with
       ``mask[8*i+7:8*i]``
   * - bad block type
     - 1
     - the block that holds frame byte ``offset`` gets sync header ``10`` and
       its byte 0 becomes ``code[7:0]``; a terminate block keeps its data
       bytes and gets the new type byte
   * - bad control code
     - 2
     - the first control code after the frame's last data byte becomes
       ``code[6:0]``
   * - truncate, good FCS
     - 3
     - keep bytes 0 to ``offset``-1, append the FCS of those bytes, close the
       frame and fill with idles
   * - truncate, bad FCS
     - 4
     - as code 3, with the rule's mask XORed into the appended FCS as for
       code 0

Action codes 5 to 7 do nothing.

A truncation at N gives a frame of N+4 bytes: bytes 0 to N-1 as received,
bytes N to N+3 the new FCS, and a terminate T((N+4) mod 8) in the block that
would hold byte N+4. Every block after that terminate, up to and including the
block that held the received frame's terminate, becomes an idle block. If a
start block comes first, the fill ends there and the start opens the next frame
as usual. Block errors met during the fill become idles.

For the first control code after the last data byte: with a terminate T0 to
T6 it is code j+1 of the terminate block. With T7 it is code 0 of the next
block, if that block is an idle or control block, and otherwise nothing is
changed. After a truncation the terminate meant is the new one, and with T7
the next block is a fill idle.

Combination
~~~~~~~~~~~

Several slots can select one frame. The changes combine as follows.

* Truncations: the one with the lowest offset wins. At equal offsets the lowest
  slot number wins. Only the winner's mask applies, and only for code 4.
* When a truncation is made, FCS flips are dropped, as are bad block types whose
  offset is N or more. A bad control code moves to the new terminate.
* FCS flips without a truncation: the masks of all flips XOR together.
* Bad block types at different blocks each apply. Two in one block: the lowest
  slot's code wins.
* Bad control codes: the lowest slot's code wins.
* Within one block, flips are applied first, then a bad block type, then a bad
  control code.

When changes are made
~~~~~~~~~~~~~~~~~~~~~

A change that lies in word w is made only if the frame has not been marked bad
in word w or in any earlier word. Changes already sent stay, and so do the idle
fill after a truncation and the injection counts.

* A bad block type is made if byte ``offset`` exists in the frame.
* A truncation at N is made only if the received frame holds byte N+4 and is
  not marked bad in any word up to the one that holds byte N+4. When byte N+4
  lies in the next word, that word must follow within 5 invalid cycles, or the
  truncation is not made.
* FCS flips, and bad control codes of frames that are not truncated, are made
  only on frames that end well formed. When some FCS bytes lie in the word
  before the terminate, they are flipped only if no more than 5 invalid cycles
  separate the two words. The bytes in the terminate's own word are always
  flipped.
* With a truncation, a bad control code is made with the new terminate
  whenever the truncation is made.

Details of the rules above:

* A runt that spans two words is offered, so a change that lies in its first
  word is made.
* When two slots select one frame for the same flip rule, their masks XOR
  together and cancel.
* The next word for a truncation is the valid word after the one that holds
  byte N-1 (the start word for N = 0).
* A new terminate has its reserved bits and control codes at 0, apart from a
  bad control code.
* After a T7 in block 7, a bad control code lands in block 0 of the next valid
  word however many invalid cycles come between.
* A block replaced by the enable sequence is a plain idle block, even where a
  bad control code would have landed.

Port enable and reset
~~~~~~~~~~~~~~~~~~~~~

After a core reset every port is enabled and no rule is armed, so traffic
passes unchanged. From reset, and again after every enable, the tile replaces
every block with an idle block until the first start block, which is decoded
as usual. Replaced blocks are not decoded or counted.

Clearing ``PORT_EN`` disables the port. The tile goes on accepting words until
the open frame has closed (at once if none is open). Every block after that
terminate, in its word and in any word accepted after it, is replaced by an
idle block, so no frame is left without its terminate. ``gen{k}_ready`` then
falls, the last words leave with ``pcs{k}_valid`` set, and the tile's data
path stops. While disabled, ``gen{k}_ready`` and ``pcs{k}_valid`` are 0 and the
registers, counters and ring node work as usual. Setting ``PORT_EN`` again
clears the frame state, the CRC and the slot state, then raises
``gen{k}_ready``. A disable waits for the open frame's terminate however long
it takes. Setting ``PORT_EN`` while a disable is draining does not cancel it:
the port stops and then enables.

Register ring
-------------

Packets
~~~~~~~

A request is 8 bytes on ``ring_in``, with ``ring_in_sop`` on byte 0.

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - op: bit 0 is 1 for a write and 0 for a read; other bits are returned
       unchanged
   * - 1
     - node: bits 6:0 select the head (0) or a tile (k+1 for tile k); bit 7 is
       sent as 0
   * - 2, 3
     - address bits 15:8 and 7:0
   * - 4 to 7
     - data bits 31:24, 23:16, 15:8 and 7:0

Every request comes back as a response on ``ring_out`` in request order, with
``ring_out_sop`` on byte 0 and the same layout. Bit 7 of the node byte is 1 if
the node exists (0 to 8). A request to an absent node (9 to 127) comes back
as it was sent, with bit 7 of the node byte 0. A read returns the register's
value in bytes 4 to 7 and a write returns the data written. The bytes of a
response can be separated by cycles with ``ring_out_valid`` at 0. A sop before
8 bytes are complete drops the partial request, and bytes that follow no sop
are dropped. Reads of unmapped addresses return 0 and writes to them do
nothing, but are acknowledged.

The host can send requests back to back. The head lets a request into the
ring only when the outbound queue has room for its whole response, and
``ring_in_ready`` falls while it waits, so no response is ever lost.

Head registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - ``0x0000``
     - ``ID``
     - ro
     - ``0x46454931``
   * - ``0x0001``
     - ``SCRATCH``
     - rw
     - 32 bits, reset 0
   * - ``0x1000 + 512*p + 2*i + h``
     - ``SCHED[p][i]``
     - rw
     - half h of entry i (0 to 255) of port p's schedule memory; h = 0 is bits
       31:0 and h = 1 is bits 63:32

A write of the low half (h = 0) is staged in the head. One staging register
serves every port and entry. A write of the high half writes the whole entry,
the high half with the staged low half, so an entry is written in one cycle.
Write the low half first. Each read of either half reads the memory. The
memories are not reset.

Tile registers (nodes 1 to 8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

r is a rule and s a slot, both 0 to ``RULES``-1. Registers of absent rules and
slots are unmapped. Bits outside a register's fields read 0 and are ignored
on writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content (reset value 0 unless given)
   * - ``0x0000``
     - ``CTRL``
     - rw
     - bit 0 ``PORT_EN`` (reset 1), bit 1 ``SCHED_EN``
   * - ``0x0001``
     - ``STATUS``
     - ro
     - bit 0 the port is running (``gen_ready`` high), bit 1 a disable is
       draining, bit 2 the data path clock is stopped
   * - ``0x0010 + 2*r``
     - ``RULE_CFG[r]``
     - rw
     - bit 0 ``ARMED``, bits 3:1 ``ACTION``, bits 15:8 ``CODE``
   * - ``0x0011 + 2*r``
     - ``RULE_MASK[r]``
     - rw
     - 32-bit FCS mask
   * - ``0x0020 + 2*s``
     - ``SLOT_LIST[s]``
     - rw
     - bits 7:0 ``START``, bits 15:8 ``LENGTH`` (0 means 256)
   * - ``0x0021 + 2*s``
     - ``SLOT_STATUS[s]``
     - ro
     - bits 7:0 the index of the next fetch, bit 8 current entry valid, bit 9
       prefetched entry valid, bit 10 fetch outstanding
   * - ``0x0040``
     - ``CNT_FRAMES_LO``
     - rw
     - ``CNT_FRAMES`` bits 31:0
   * - ``0x0041``
     - ``CNT_FRAMES_HI``
     - rw
     - ``CNT_FRAMES`` bits 47:32
   * - ``0x0042``
     - ``CNT_FCS_ERR``
     - rw
     - 32 bits
   * - ``0x0043``
     - ``CNT_BLOCK_ERR``
     - rw
     - 32 bits
   * - ``0x0044``
     - ``CNT_RUNT``
     - rw
     - 32 bits
   * - ``0x0045``
     - ``CNT_GAP``
     - rw
     - 32 bits
   * - ``0x0046``
     - ``CNT_UNDERRUN``
     - rw
     - 32 bits
   * - ``0x0047``
     - ``CNT_SKIPPED``
     - rw
     - 32 bits
   * - ``0x0048 + r``
     - ``CNT_INJ[r]``
     - rw
     - 32 bits

Counters wrap. A read of any counter address other than ``0x0041`` captures
every counter of the tile at once and returns the captured value, and a read of
``0x0041`` returns the high half of the last capture. A read of both halves of
``CNT_FRAMES``, low first, so never tears. A write to a counter address loads
the written data into that counter (``0x0041`` loads bits 47:32 of
``CNT_FRAMES`` from data bits 15:0), so a write of 0 clears it. A write leaves
the capture alone.

Schedule
--------

Entries
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - interval
     - select one offered frame in this many (0 reads as 1)
   * - 18:16
     - rule
     - rule applied to the selected frames
   * - 32:19
     - offset
     - byte offset for bad block types and truncations
   * - 48:33
     - repeat
     - number of frames the entry selects before the slot moves on (0 reads
       as 1)
   * - 49
     - last
     - the slot returns to ``START`` after this entry
   * - 63:50
     - spare
     - ignored

Schedule slots
~~~~~~~~~~~~~~

Each port has ``RULES`` slots. A slot is active while ``PORT_EN``,
``SCHED_EN`` and at least one ``ARMED`` bit of its port are set. An active slot
walks its list from index ``START``: after an entry with ``last`` set, or after
``LENGTH`` entries, it returns to ``START``, and indices wrap from 255 to 0.
When a slot becomes inactive, its entries are cleared and its next index
returns to ``START``. A fetch then in flight is dropped when it returns.

A slot holds a current and a prefetched entry and fetches whenever it has room
for one and no fetch outstanding. An entry that arrives fills the current entry
if that is empty, and the prefetched one otherwise. An entry that would become
current but names a rule of ``RULES`` or more, or one that is not armed, is
dropped and counted in ``CNT_SKIPPED``, and the prefetched entry moves up in
its place. A skipped entry still counts toward ``LENGTH``, and its ``last``
bit applies.

When an entry becomes current, its frame count starts at its interval and its
repeat count at its repeat. Each offered frame decrements the frame count. When
the count reaches 0, the frame is selected, the count restarts at the interval
and the repeat count is decremented. When the repeat count reaches 0 the
prefetched entry becomes current. When a frame is offered, each active slot
that has no current entry adds one to ``CNT_UNDERRUN``.

A fetch takes at most 60 cycles from request to arrival. An entry that selects
fewer than one frame in 60 cycles on average can therefore underrun. After
``SCHED_EN`` is set, allow 100 cycles before the first frame that must be
selected.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a fetch and a ring access to one memory in one cycle
     - the fetch is served first and the ring access in a later cycle, so a
       fetch of an entry being rewritten gets the old or the new entry, never a
       mix
   * - a ring write to a slot's list registers while the slot is active
     - used from the next fetch that begins a pass of the list, or the next
       activation
   * - a ring write to a rule
     - applies to frames offered after it; an entry already current is not
       checked again except at selection
   * - a schedule entry rewritten after a slot fetched it
     - the slot uses the copy it holds; the new entry is used at the next fetch
       of that index
   * - two rules on one frame
     - as under combination above
   * - a counter write and an increment in one cycle
     - the counter holds the written value after the write and that increment
       is lost
   * - the head's request arbiter
     - one fetch a cycle, in round-robin order over the ports; the order among
       one port's slots is free
   * - a ring reset alone
     - the core, tiles and data traffic go on, and the head's registers keep
       their values. A partly received request is dropped without response,
       as is any response not yet started on ``ring_out``, and a response
       already started on ``ring_out`` is cut short. Responses resume with the
       next whole one
   * - a core reset alone
     - every tile and the head are reset, the schedule memories keep their
       contents, ``ring_in_ready`` falls at once, a partly received request is
       dropped, a response already started on ``ring_out`` is completed and
       every other response is dropped, and the head discards bytes until the
       next sop

``ring_in_ready`` is 1 only when both domains are out of reset and the head
can take a byte. After a reset it rises at the fourth rising edge of
``ring_clk`` after the later of ``core_rst_n`` and ``ring_rst_n`` is released
at the earliest: two edges pass in the reset synchronizer, one in the inbound
queue's release of its write side and one in the queue's ready register.
``gen{k}_ready`` is 0 while tile k is in reset or disabled. A word or byte
offered in the first cycle in which its ready is 1 is accepted.
