Mutants and coverage
====================

``signoff run --only mutants`` draws 30 mutants over all modules and 20 in
control logic for each level and runs the bench on each. The first run on the
top caught 23 of 30 (76.7%, bar 85%) and 17 of 20 control mutants (85%, bar
70%). The tile's draw caught 26 of 30 (86.7%) and 16 of 20 (80%).

The top's survivors were read one by one and a mutant applied by hand to a
scratch copy of the RTL. Five change what the ports show, and the bench now
catches each of them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Now caught by
   * - 0
     - placement of a new FCS byte of a truncation in the start word
     - ``+test=positions``: cuts at 1 to 8 and 57 to 64 from every lane
   * - 14
     - reset value of the captured high half of ``CNT_FRAMES``
     - ``+test=idle`` and ``+test=resets``: ``0x0041`` read after reset
   * - 27
     - a slot's bad-type record kept live
     - ``+test=positions``: frames of 65,700 bytes with bad types from both
       slots
   * - 108
     - the head's quiet window after a reset ignored
     - ``+test=ring``: ring resets released just after a core edge with
       requests waiting
   * - 111
     - a slot's free test of its current entry stuck
     - ``+test=schedule``: schedule enabled while runts are offered

With these checks the top's draw catches 26 of 30 (86.7%) and 19 of 20
control mutants (95%), and both levels meet the bars.

The other five show nowhere at the ports. Three are clock-gate enables held
open (4, 19 and 90), which only cost power. Mutant 24 clocks the second stage
of a reset synchronizer on the other edge, which only costs metastability
margin in a zero-delay simulation. Mutant 3 makes one extra fetch after reset,
whose entry every slot drops because none is active then. The bench does not
claim to catch these.

Coverage of the RTL by all eleven runs (``signoff run --only coverage`` on
commit ``a402f28``): 100% of lines and 98.8% of branches, against 90%.

Of the tile's eight survivors, three change the ports and the bench now
catches them: an interval of 4,096 or more in slot 1 (2, ``+test=schedule``),
a type byte of 0xFD taken as T7 (16, ``+test=input``) and a bad type aimed
past a terminate's data bytes (29, ``+test=actions``). With them the tile's
draw catches 28 of 30 (one hangs, one is proved equivalent) and 16 of 20 in
control logic. The other five show nowhere at the top's ports: a gate's test
enable held on (13, seen only by a scan capture), two gate enables held open
(101 and 106, power only), a ring byte that the next tile ignores in reset and
the head drops in its quiet window (105, visible only at a tile's own ports),
and a control block in lane 0 of a frame already marked bad (109).
