Top placement
=============

The first placement of the top (``make top-place``, SS, ideal clocks, tile
views from the tile's placed database) missed setup into the schedule
memories::

    setup wns (ps)                     -137.5
    setup tns (ps)                     -795.9
    -137.5  u_head.state[2]_reg/QN    u_ram5.u_macro/ce_in
    -136.8  u_head.state[2]_reg/QN    u_ram5.u_macro/we_in
    -101.4  u_head.state[2]_reg/QN    u_ram2.u_macro/ce_in

The path ran from the head's state register through the decode of the node,
the address window and the staged half, then the arbiter's grant, to the
enables of all eight memories, which lie in three columns: seven gates and
two wire buffers for 1,057 ps against 920 ps required (the memory's setup is
50 ps). The head now keeps the decoded memory request in a flop beside the
packet register, computed from the register's next value, so the request
leaves a flop. Behaviour is unchanged and the bench passes.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold, ideal (ps)
     - Into the memories (ps)
   * - before
     - -137.5
     - -795.9
     - -4.3
     - -137.5
   * - after
     - -16.2
     - -25.1
     - +2.2
     - +52.0

The worst path is now inside the arbiter, from a pending request to the
registered fetch index (-16.2 ps), within the trial's allowance of -50 ps. No
timing repair runs at placement yet.

The strip is 837.2 x 219.2 um with the 82.08 x 205.2 um tile at a pitch of
92.448 um (channels of 10.368 um). The top's own cells are 13,732, of which
8,697 are port buffers, 933 flops and 49 clock gates; the top region is 5.6%
used, the bands about 10%.

Not checked here: the clock trunk and tree, hold with propagated clocks, the
FF corner, routing, the grid's drop.

.. image:: img/fei_top_place.png
