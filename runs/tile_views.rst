The tile's timing views against flat timing
===========================================

Flat timing on the sign-off build at ``99d5cd2`` (see Sign-off build at
99d5cd2) read -18.9 ps of setup at SS in func on one path, from the head's
``mem_write_reg`` through tile 0's ring input ``ring_fwd_in_data[0]`` to
``ring_fwd_out_data[3]_reg``. The top's own timing, with the tiles as macros
on their views, read the same path at +53.0 ps. This record finds the 71.9 ps
between the two. Every figure below comes from sessions run on that build's
databases (the tile's and the top's ``final.odb``, ``final.v`` and
``final.spef``) at commit ``4c6b655``, with the scripts of commit
``34b616d`` where a view was written.

What the views left out
-----------------------

1. **Derates.** The tile's view was written once with the tile's 5% derates
   set (``set_timing_derate`` as in its functional constraints) and once
   without. The two Liberty files were equal byte for byte:
   ``write_timing_model`` leaves derates out. The top applies its derates to
   the view's delay arcs (clock to output), but a check arc is not a delay,
   so the tile's input paths and its clock tree went undrated at the top.
2. **Input slew.** The view's check arcs are scalars, taken with a sharp edge
   at the pin. At the top the net from ``wire8910`` (``BUFx16f``) reaches
   tile 0's ring input with 117 ps of slew (152.6 ps at the tile's input
   buffer in flat timing), and a slow edge at the input buffer costs the path
   inside the tile.

Both were measured on the tile alone at SS (clock at the port, every data
input at an input delay of 0, the tile's routed parasitics), as the input's
worst setup and hold slack:

.. list-table:: Tile 0's inputs alone at SS, slack in ps
   :header-rows: 1

   * - Input
     - Setup, no derate, sharp edge
     - Setup, derated
     - Hold, no derate
     - Hold, derated
   * - ``ring_fwd_in_data[3]``
     - 1075.3
     - 1031.7
     - -407.6
     - -437.6
   * - ``gen_data[326]``
     - 1410.5
     - 1383.7
     - -457.3
     - -485.3
   * - ``gen_valid``
     - 1381.4
     - 1353.2
     - -442.7
     - -471.7
   * - ``scan_en``
     - 663.4
     - 637.1
     - -284.4
     - -331.3

.. list-table:: Setup slack at SS against the input's slew, no derate, ps
   :header-rows: 1

   * - Input
     - 0 ps
     - 60 ps
     - 100 ps
     - 120 ps
     - 150 ps
     - 200 ps
   * - ``ring_fwd_in_data[0]``
     - 1055.0
     - 1039.3
     - 1031.5
     - 1027.6
     - 1023.2
     - 1016.3
   * - ``gen_data[326]``
     - 1410.5
     - 1390.6
     - 1380.9
     - 1377.0
     - 1371.2
     - 1364.2

On ``ring_fwd_in_data[0]`` the derates take 44.6 ps and the net's slew about
27 ps (0 to 120 ps of slew): 71.6 ps of the 71.9 ps between the top's reading
and flat timing.

The fix
-------

Commit ``34b616d``. Each view, one corner a session as before, now adds to
each input's setup arcs the loss of max slack that the level's derates and
an input slew of 100 ps cause, and to its hold arcs the loss of min slack
that the derates cause with a sharp edge (a slow edge only helps hold). Each
data input of the tile's view carries ``max_transition : 100`` so that the
top's repair and its sign-off hold the nets into the tiles to that slew. The
top's own view takes its derates the same way, without a slew limit. The
specification gives the limit (Timing budgets).

Written from the tile's ``final.odb`` of that build: 1,462 arcs of 731 inputs
corrected, setup by up to 75.6 ps at SS and 46.3 ps at FF, hold by up to
46.9 ps at SS and 29.2 ps at FF.

.. list-table:: The top's routed database of the 99d5cd2 build on each view
   :header-rows: 1

   * - View of the tile
     - Setup at SS, worst (ps)
     - ``ring_fwd_in_data[0]`` (ps)
     - Hold at FF, worst (ps)
     - Slew misses at tile pins (100 ps)
   * - as written before
     - +47.8
     - +53.0
     - +2.7
     - none checked
   * - derates only
     - +8.3
     - +8.3
     - -1.1
     - none checked
   * - derates and 100 ps slew
     - -16.4
     - -16.4
     - -1.1
     - 25
   * - flat timing (no view)
     - -18.9
     - -18.9 (through it)
     - +2.2
     -

The top's reading on the corrected view now lies within 2.5 ps of flat
timing on that path. Hold reads 3 ps worse on the view than flat (tile 3's
``scan_in[22]`` and ``gen_data`` inputs), the side of safety, since flat
timing sees the slow edges that help hold.

The slew limit shows what the top never checked: the tiles' ``scan_en``
inputs have slews of 278 ps (tile 0) to 1,111 ps (tile 7) at SS, one
unbuffered net along the strip, and 17 of tile 0's ring and schedule inputs
from the head lie between 102 and 263 ps. The placement's ``repair_design``
(scan_en free) and the ECO's repair now see these pins' limit.

What was not checked here: the tile's output arcs against flat timing (flat
timing's tile-to-top paths had 365 ps of setup and 4.0 ps of hold), and the
clock pin's slew, which the views do not limit. The top's next build is the
test of the fix; its figures are in the run record of that build.
