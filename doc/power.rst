Monreale-FEI power analysis
===========================

Monreale-FEI draws most of its power in its eight tiles, whose 528-bit data
path is clocked in every cycle that carries a word and is held by its clock
gates in every cycle that does not. The top's own cells are the port buffers,
the fetch arbiter, the ring head and the clock trees, and the eight schedule
memories add a small share that rests on their abstract model. This chapter
gives the power at TT for the three workloads that the targets name, how it
divides, and the static IR drop of the two levels.

The build at ``f780225`` (run record *Min-delay arcs in the timing views*),
whose top carries the hold buffers that the tiles' min-delay arcs asked for,
gave 332.2 mW for the top at TT in its sign-off, idle power 11.1% and partial
power 26.4% of full load, and an IR sum of 1.873% at 1.25 times full load.
The tables below were not written again from it.

The layout built at ``2964150`` and measured at ``d31753e`` (run record *Flat
timing at the tiles' edges*) gave 331.65 mW for the top at TT in its sign-off,
idle power 11.1% and partial power 26.4% of full load, and an IR sum of
1.523% at 1.25 times full load (tile 0.264%, top 0.954%). The tables below
were not written again from it either.

The figures below come from the release build, one ``make signoff`` from a
clean checkout of commit ``9a2b601`` (run record *Release build at
9a2b601*): its ``make measure-power``, ``make measure-power-split``, ``make
measure-sched`` and ``make measure-ir`` steps and the IR checks of its two
sign-off runs.

Method
------

Power is computed by the power check of ``signoff`` on each level's final
database, with the parasitics extracted from it, at the typical corner (TT,
0.7 V, 25 C) in the functional mode. The activity comes from a simulation of
the final netlist without cell delays, so glitch power is not counted. The
check averages the activity over a window that the testbench marks in each
run (``power_from_ns`` to ``power_to_ns``), which leaves out reset, the
register writes and the drain.

``make measure-power`` makes seven such runs: four of the tile and three of
the top. The tile's runs take tile 0 of the testbench, which is loaded in the
partial run when ``+ports=0,1`` is given and disabled otherwise. The top's
report counts each tile at the power of the tile's own full-load run, so only
the top's own cells are taken from it. ``make measure-power-split`` then
reads the per-instance tables and netlists of the seven runs and divides the power of the
standard cells as follows:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - clock tree
     - buffers and inverters reached from a clock port through other clock
       buffers and clock gates, found in the netlist that the power was
       computed on
   * - registers
     - ``DFF*`` and ``SDF*`` cells
   * - clock gates
     - ``ICG*`` cells
   * - other logic
     - every other standard cell
   * - leakage
     - the leakage of every standard cell, which the four parts above leave
       out

The parts of each run must add up to the table's total and to the report's
standard-cell power within 0.1%. In every run of this build the clock tree and
the clock gates together equal the clock group of the power check, and every
clock cell found from the nets carries one of the flow's clock cell names.

Workloads
---------

Every workload sends words of eight 64b/66b blocks on ``gen{k}_data``. In
the full-load and partial runs the frames are of the minimum size of 64 bytes,
sent back to back, and a cycle is left without a word at random with the
probability given below.

.. list-table::
   :header-rows: 1

   * - Workload
     - Ports with traffic
     - Traffic
     - Injections
     - Window
   * - full load (``test=workload``)
     - all eight
     - 2,300 words a port, 22% of cycles without a word
     - every frame on every port: FCS flip, bad block type, bad control code
       and truncation with a good or a bad FCS, one or two rules a port
     - 6,413 to 9,326 ns (2,913 cycles)
   * - idle (``test=idle``)
     - all eight, enabled
     - 2,500 words of idle blocks a port, a word in every cycle
     - none, no rule armed
     - 2,486 ns (2,486 cycles)
   * - partial load (``test=partial``)
     - two, 6 and 7 unless ``+ports=A,B`` names others
     - 2,500 words a port, 22% of cycles without a word
     - every frame: FCS flip and bad block type on the first port, truncation
       with a bad FCS and bad control code on the second
     - 3,164 ns (3,164 cycles)

In the partial-load run the six other ports are disabled through
``CTRL.PORT_EN`` before any traffic, so their tiles have closed their root
clock gates when the window opens. The window opens once every loaded port
has taken its first word and ``LATENCY`` + 1 more cycles have passed, and it
closes in the cycle after the first loaded port has taken its last word. No
ring packet is in flight in any window. Each schedule entry of the full-load
and partial runs selects 1000 frames, so the memories fetch only a few times
in a run.

Every run annotated all of the pins that the check counts (194,503 in the
tile, 60,990 in the top) from the simulation, against the check's floor of
95%. These shares are the ``annotated`` item of the power check in each run's
report, and the list of pins without activity was empty in all seven runs.

Power split
-----------

Standard-cell power at TT in mW, as printed by ``make measure-power-split``:

.. list-table::
   :header-rows: 1

   * - Workload
     - Part of the design
     - Clock tree
     - Registers
     - Clock gates
     - Other logic
     - Leakage
     - Total
   * - full load
     - one tile
     - 12.454
     - 14.605
     - 0.251
     - 10.197
     - 0.071
     - 37.578
   * - full load
     - eight tiles
     - 99.633
     - 116.839
     - 2.007
     - 81.576
     - 0.564
     - 300.620
   * - full load
     - top's own cells
     - 1.000
     - 0.109
     - 0.011
     - 6.302
     - 0.023
     - 7.446
   * - full load
     - whole design
     - 100.633
     - 116.948
     - 2.018
     - 87.878
     - 0.587
     - 308.066
   * - idle
     - one tile
     - 2.485
     - 1.515
     - 0.057
     - 0.000
     - 0.087
     - 4.145
   * - idle
     - eight tiles
     - 19.882
     - 12.124
     - 0.458
     - 0.000
     - 0.699
     - 33.163
   * - idle
     - top's own cells
     - 0.999
     - 0.108
     - 0.011
     - 0.003
     - 0.032
     - 1.153
   * - idle
     - whole design
     - 20.881
     - 12.232
     - 0.469
     - 0.003
     - 0.731
     - 34.316
   * - partial load
     - one loaded tile
     - 12.564
     - 14.739
     - 0.254
     - 10.261
     - 0.071
     - 37.888
   * - partial load
     - one disabled tile
     - 0.389
     - 0.037
     - 0.015
     - 0.000
     - 0.089
     - 0.530
   * - partial load
     - two loaded and six disabled tiles
     - 27.460
     - 29.702
     - 0.598
     - 20.522
     - 0.674
     - 78.956
   * - partial load
     - top's own cells
     - 0.999
     - 0.109
     - 0.011
     - 1.452
     - 0.030
     - 2.601
   * - partial load
     - whole design
     - 28.459
     - 29.811
     - 0.609
     - 21.974
     - 0.704
     - 81.557

At full load the registers take 38% of the whole and the clock tree 33%. The
tile's clock tree draws nearly as much as its registers, because its 2,500
clock cells drive the clock pins of 9,634 flops across the whole outline. The
top's 6.302 mW of other logic is mostly its port buffers on the generator and
PCS buses and the hold buffers of its ECO; this build did not divide it
further.

In the idle run the tile's data path behind S0 is held by its gates, and
three fifths of the idle power is the clock tree, which toggles in every
cycle. The tile's other logic draws under 0.5 uW, because the idle blocks do
not change. The idle tile draws 4.145 mW, against 2.713 mW in the build before
the generator input register was added; that register takes a word in every
cycle, but its share of the rise was not measured apart. The top's own power
hardly moves between the workloads, apart from its port buffers, since its
clock trees to the tiles, memories and registers are not gated.

A disabled tile draws 0.530 mW, 1.4% of a loaded one. What remains is the
clock tree above its root gate, its ungated branch (ring node, feedthrough
registers, counters) and its leakage, which is a sixth of the figure.

The partial run's loaded tile draws 0.8% more than the tile of the full-load
run, so the loaded ports of the partial run carry about the same load as the
full-load run's ports. The tile's loaded run takes ports 0 and 1, and the
top's partial run ports 6 and 7.

Shares of full load
-------------------

.. list-table::
   :header-rows: 1

   * - Workload
     - Limit
     - Eight tiles
     - Whole design
   * - idle
     - 18%
     - 11.0%
     - 11.1%
   * - partial load
     - 30%
     - 26.3%
     - 26.5%

Both targets are met. The specification's estimates were 9% idle and 27%
partial load, on a full load of 180 mW. The full load measured here is
308.1 mW of standard cells, because each tile draws 37.6 mW against the
estimate of 21.5 mW.

Schedule memories
-----------------

The memories are left out of every figure above. The specification takes
each memory as 2 mW when enabled in every cycle and 0.05 mW when idle, and
this chapter interpolates linearly between the two by the share of cycles in
which the memory is enabled. The enable counts come from ``make
measure-sched`` in the same build, which runs the idle and full-load tests on
the RTL with a monitor on each memory's chip enable.

.. list-table::
   :header-rows: 1

   * - Workload
     - Enabled cycles of each memory
     - Power of the eight memories (estimate)
   * - idle
     - 0 of 4,117 (whole run)
     - 0.400 mW
   * - full load
     - 1 of 3,021 cycles with traffic (memories 0 to 4) and 2 of 3,021
       (memories 5 to 7)
     - 0.407 mW
   * - partial load
     - not counted
     - not counted

The enables of the partial run are not counted, since ``make
measure-sched`` runs only the idle and full-load tests. Its two loaded ports
fetch from the same kind of schedule as the full-load run, so the memories
would draw about the 0.40 mW of their idle state (an estimate).

The memory's Liberty gives a different figure. It charges 2.69 pJ on every
clock cycle whether or not the memory is enabled, and 0.129 mW of leakage, so
the power check gives each memory 2.82 mW in every workload (22.55 mW for the
eight). That model is the kit's abstract memory with a typical view only,
and it enters only the top's total and the IR analysis below.

IR drop
-------

The power check's full-load figures feed the static IR analysis of each
level, with ideal supplies at the level's supply pins (the tile's 144 pin
shapes of each net on M6, the top's bump pins on M9).

.. list-table::
   :header-rows: 1

   * - Level
     - Power analysed
     - VDD drop
     - VSS drop
     - Limit
   * - ``fei_tile``
     - 37.58 mW (its full-load run)
     - 0.262% (1.83 mV)
     - 0.264% (1.85 mV)
     - 0.4%
   * - ``fei_top``
     - 330.6 mW (its own cells 7.45 mW, each tile 37.58 mW, each memory
       2.82 mW by its Liberty), an estimate
     - 0.918% (6.43 mV)
     - 1.246% (8.72 mV)
     - 2.0%

In the tile the worst drop sits in the middle of the outline, at the clock
buffers ``clkbuf_0_datapath.g_stage[3].u_stage.g_lane[2].lane_clk`` (30.51,
134.19 um, VDD) and ``clkbuf_0_datapath.u_apply.plan_clk`` (38.664, 137.16 um,
VSS). In the top the worst drop on both rails is at the clock root's delay
buffer ``delaybuf_8_core_clk`` (76.356, 68.31 um on VDD, 68.58 um on VSS) in
the top region, west of the tiles. Both levels meet their shares.

The limit is 3% at 1.25 times full-load power, shared as 0.4% for the tile and
2.0% for the top at full load, since the drops of the two levels add.
Static drop scales with current, so the sum at 1.25 times full load is:

.. list-table::
   :header-rows: 1

   * - Rail
     - Tile plus top at full load
     - At 1.25 times full load
     - Limit
   * - VDD
     - 1.180%
     - 1.475%
     - 3%
   * - VSS
     - 1.510%
     - 1.888%
     - 3%
   * - worse rail of each level (``make measure-ir``)
     - 1.510%
     - 1.888%
     - 3%

The sum meets the limit. ``make measure-ir`` adds the worse rail of each
level, which bounds the sum on either rail, and reads 1.888%. The top's
analysis takes each memory at 2.82 mW, above the 2 mW that the specification
gives a memory enabled in every cycle, so the memories' share of the top's
drop is pessimistic. Both top figures rest on the memory's typical-only
model and are estimates.

Not covered
-----------

* Glitch power is not counted, because the activity comes from a simulation
  without cell delays.
* The memories' enables in the partial-load run were not counted.
* The power runs were not repeated at SS or FF, and the IR analysis is at TT
  only.
* The top's and the tile's partial runs load different ports (6 and 7 at the
  top, 0 and 1 for tile 0), and each disabled tile is taken as tile 0
  disabled.
