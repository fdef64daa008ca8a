Tile outline and placed timing
==============================

The plan's outline of 64 x 160 um, sized for 28,000 cells, could not hold the
synthesized tile. The placement stage stopped before the placer ran::

    [INFO GPL-0019] Utilization:                   111.854 %
    [ERROR GPL-0301] Utilization 111.854 % exceeds 100%.
    FLOW ERROR: cells fill 89.2% of the core, too close to the placement
    density of 62%: the outline is too small for this netlist

The outline was first set from the first synthesis at two rules, 87 x 218 um.
The data path shrank while that ran, so the tile placed at only 43.5%
utilization, with positive slack at SS. The outline was then set from the
measured placed cell area, 7,917 um2 with the port buffers and 2,635 taps and
end caps, plus 5% for the tree and hold buffers, at 52%: 82.08 x 205.2 um
(1:2.5, width on the 0.432 um column grid, height on the 0.27 um row grid).

.. list-table::
   :header-rows: 1

   * - Outline (um)
     - Cells
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold, ideal (ps)
   * - 64 x 160
     - 54,854
     - 111.9% (stopped)
     -
     -
     -
   * - 87.26 x 218.16
     - 49,596
     - 43.5%
     - +35.7
     - 0
     - +18.9
   * - 82.08 x 205.2
     - 49,639
     - 49.3%
     - +32.9
     - 0
     - +18.9

Worst paths of the 82 x 205 run (``make tile-place``, SS, 5% derates, 30 ps
uncertainty, port budgets)::

    32.9  datapath -> S1    datapath.sel_offset[4]_reg/QN   datapath.s1_cut_new_data[13]_reg/D
    52.2  tile -> port      sched_out_entry[24]_reg/QN      sched_out_entry[24]
    52.2  S0 -> S1          datapath.s0_is_start[2]_reg/QN  datapath.s1_code_index[15]_reg/D
    57.3  S1 -> S2          datapath.s1_cut_new_data[5]_reg/QN  datapath.u_crc.s2_cut_new_term[29]_reg/D

The worst path is the S1 planning of a cut in the start word, from the slot's
registered offset. The correction steps (S5 to S7) and the loop (S4) do not
appear among the ten worst pairs.

Not checked here: timing with a clock tree, hold with propagated clocks, the
FF corner, routing. Scan chains are not stitched yet (9,087 scan flops wait
for 24 chains of at most 379).

.. image:: img/fei_tile_place.png
