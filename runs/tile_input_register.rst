Tile input register
===================

The fourth clean build (commit ``02288c5``) left the tile's sign-off open on
setup at the generator inputs::

    -18.9 ps at SS, gen_data[326] to datapath.s0_is_idle[4]_reg

The path ran from the pin through the input buffer and the block class logic
(``fei_dp_classify``) into S0, and the clock gate of S0 took its enable from
the pins' accept. The class logic and its wire took the whole input window,
and at the top the same paths forced the clock balance to trade setup against
hold on about 4,200 generator inputs (2,854 hold buffers in the top's ECO,
whose VSS drop then missed).

Fix
---

The RTL registers the generator inputs at the pins in a stage of its own
(``pin_data``, ``pin_valid``), and the class logic sits between that register
and S0 (commit ``5cee373``). The latency grows from 10 to 11 cycles. The 529
new flops needed a 25th scan chain in each tile (design review R15).

A pin that drives a flop has no data delay of its own for hold, and the 5%
derates on an insertion of about 300 ps at FF cost a port path about 30 ps.
The first tree stage with the new RTL, with a minimum input delay of 0, put
two or three hold buffers on every generator input and missed setup at SS on
the same paths::

    hold9082/Y (BUFx2_ASAP7_75t_R)  hold5627/Y  input291/Y  hold5628/Y
    datapath.pin_data[361]_reg/D   -18.9 ps slack (VIOLATED)

The tile's budget now takes a minimum input delay of 40 ps from the top (its
port buffer and a lead of its tiles' clock over its own registers), the
maximum input delay is 700 ps, and the tree stage keeps input registers 5 to
45 ps before the mean arrival and output registers 2 to 25 ps after it
(commit ``cebc9bf`` and the commit of this record). The specification's
Timing budgets section gives the derivation.

Results
-------

.. list-table:: Tile, tree and route stages, NUM_THREADS=8
   :header-rows: 1

   * - Stage and figure
     - fourth clean build
     - first tree stage
     - this build
   * - cells after the tree stage
     - 55,009
     - 57,474
     - 56,031
   * - hold buffers after the tree stage
     - 3,764
     - 4,972
     - 3,525
   * - utilization after the tree stage
     - 51.7%
     - 53.4%
     - 52.8%
   * - setup at SS, tree stage (estimated)
     - -8.3 ps
     - -18.9 ps
     - +8.3 ps
   * - hold at FF, tree stage (estimated)
     - +6.0 ps
     - 0.0 ps
     - -27.9 ps (5 scan links)
   * - insertion at SS, tree stage
     - 449.8 to 539.7 ps
     - 468.6 to 628.3 ps
     - 487.4 to 626.3 ps
   * - global route overflow
     - 0
     - not run
     - 0
   * - setup / hold after the route stage, extracted
     - -13.3 / -8.4 ps
     - not run
     - -0.2 / -3.4 ps
   * - utilization after the route stage
     - 51.9%
     - not run
     - 53.3%
   * - setup / hold after the ECO stage, extracted
     - -19.6 / +2.2 ps
     - not run
     - +5.9 / +2.1 ps
   * - hold buffers and nets rerouted by the ECO
     - 452 and 2,859, route stopped (GRT-0232), whole reroute
     - not run
     - 102 and 757, incremental route completed

The register skew grew (139 ps at SS against about 90 ps), and the mean
insertion by about 50 ps. Neither was traced further. The added flops and
their hold buffers raise the tile's utilization above the target band of
51.5% to 52.5% in the frozen outline.

Not checked
-----------

The tree stage's windows are met on estimates; 69 of 1,281 port registers
stayed more than 5 ps outside theirs. Port skew is judged by sign-off on the
final tile.
