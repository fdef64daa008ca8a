make signoff from a clean checkout, and the views fix
=====================================================

``make signoff NUM_THREADS=8`` in a fresh clone of the repository with an
empty build folder of its own. Three attempts; each change between them came
from the report of the attempt before. The tile of the third attempt is the
product of commit ``5dbe0d8`` (the tile's stage inputs are the same at
``de1700f``, where its stages ran; the stage stamps show it). The top did not
reach detailed routing in this session.

The views fix
-------------

A probe on the second pass's final databases (run record *Top to GDS,
second pass*) traced the gap between the top's view-based timing and flat
timing (design review R8). The path that flat timing put worst at FF, ``sched_entry[551]_reg``
into ``u_tile0/sched_out_entry[39]_reg``, read +58.5 ps of hold with the
tile's FF view and -33.6 ps flat. Its tile clock pin arrives at 186.8 ps in
both; the difference lay inside the view. The tile's views were written on
parasitics annotated straight from ``extract_parasitics``; under those, the
tile's root clock net carried 3.3 fF where the SPEF that flat timing and
sign-off read gives 9.0 fF, the register's clock arrived at 195 ps against
263 ps, and the view's hold arc at ``sched_in_entry[39]`` was 139.2 ps. With
the extraction written to a SPEF and read back, as every other stage does,
the arc is 209.9 ps and the SS view's clock tree paths are 393.6 to 520.0 ps
(rise) where the routed tile's registers sit at 435 to 538 ps; before, 282.5
to 419.1 ps. Commit ``d988990``.

A top built on corrected views of the earlier tile (run record *Tile to GDS
at the frozen outline*), with the flow of ``de1700f`` at six threads in a
build folder of its own, then read flat at FF a hold of -8.6 ps into the tiles (844 endpoints)
against -0.9 ps in its own flow report, where the second pass read -33.6
against +2.4 ps: the gap between views and flat timing fell from 36 ps to
under 8 ps. That top (below) is a probe, not the product.

First attempt, commit ``da6ad17``
---------------------------------

The tile reached its ECO stage. On extracted parasitics, with the SDC read
again (which the earlier tile had not had), the ECO read setup -7.6 ps at SS
and hold -9.5 ps at FF with -444.1 ps in all, where the earlier tile's ECO
began at -3.3 ps (-6.1 ps in all); the hold repair put 485 buffers on the
generator inputs, and the incremental global route of their nets stopped on
congestion (GRT-0232). The ECO stage
now routes the level again whole when its incremental global route stops
(commit ``de1700f``). The same ECO stage run again on that attempt's routed
database with the fix (eight threads, ``BUILD`` of its own) took 3,183 s,
routed clean and read setup -13.3 ps at SS, hold -0.0 ps at FF and 4 slew
violations.

Second attempt, commit ``de1700f``
----------------------------------

The tile, every stage at eight threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synth to stitch
     - 635 s
     - 49,502 cells synthesized
   * - cts
     - 376 s
     -
   * - route
     - 2,093 s
     - no overflow, 0 router violations; extracted setup -18.6 ps at SS,
       hold -8.3 ps at FF (-408.7 ps in all)
   * - eco
     - 2,282 s
     - incremental global route stopped (GRT-0232); every net routed again,
       0 router violations; setup -19.1 ps (-119.9 ps in all), hold +2.7 ps,
       9 slew violations with the scan enable free
   * - final
     - 173 s
     - 55,710 cells, 8,813.0 um2 with taps, utilization 52.1%; insertion
       437.3 to 541.5 ps at SS, 252.7 to 317.2 ps at FF
   * - views
     - 50 to 55 s a corner
     - LEF and SS, TT and FF Liberty, each in a session of its own

The route stage's extracted setup (-18.6 ps) was already below the earlier
tile's (-15.8 ps), and the first and second attempts' route stages, on the
same inputs and thread count, read -7.6 and -18.6 ps after extraction: the
route stage does not repeat exactly here.

The top stopped in its route stage before detailed routing: global route
read setup -28.3 ps at SS (-5,177 ps in all) from the generator input ports
into the tiles. The input budgets count from the top's register tree, which
read a mean of 885 ps at SS on the global route against 787 ps on the tree
stage's placement estimates, while the tiles' clock pins stayed at 304 to
308 ps.

Third attempt, commit ``5dbe0d8``, same build folder
----------------------------------------------------

The top's tree stage now clocks the top's registers 10 ps ahead of the
tiles' on its estimates (``tile_lead`` -10 instead of +15). The tile's
stages were up to date. The top's tree stage ended 14.6 ps ahead at SS
(mean 751.3 ps), and its route stage stopped again: setup +3.0 ps at SS,
but hold -13.1 ps at FF on the scan shift path from ``mem_wdata[30]_reg``
to ``u_head.scratch[4]_reg/SI``, whose clocks arrive 90 ps apart. The hold
repair on the global route had left no endpoint under its 8 ps margin; the
miss appeared after the last incremental global route, legalization and
the SDC read again. One of the top's 362 clock cells had moved there; the
cause is not yet traced. The stage's bound (-10 ps of hold) stands in the
shared route script, and a change there reruns the tile.

The tile's sign-off in this attempt (``-j 4``, beside the top's flow):
SIGNOFF FAIL, 23 checks passed, failed slack (setup -19.4 ps at SS,
``gen_data[360]`` to ``datapath.s0_is_idle[5]_reg``, 17 endpoints), electrical
(scan enable slew of up to 0.355 ns against 0.32 ns at four lane clock
gates of the decoder) and record (the figures had moved). Hold passes at
every corner. Both misses now stand in ``signoff/pending``, and the run
again with ``--record`` (``-j 4``, 25 minutes) ends::

    SIGNOFF OPEN fei_tile (not signed off): 23 passed; open: slack, electrical

with IR 0.257% on VDD and 0.249% on VSS (1.80 mV, at most 0.4%), port skew
48.8 ps at SS (at most 50 ps, ``rst_out_reg`` earliest), clock slew at most
35.5 ps at TT, drc passing on 38 of the die's 189 windows, lvs, equivalence,
gate-level simulation, mutants 30 of 30 and 18 of 20 control (survivors 103
and 108, as before) and coverage 100% of lines and 99.4% of branches. Its
figures are in ``runs/signoff.csv``. The scan shift simulation passed for the tile
(24 chains of 379 and 380 flops, 10,671 bits, 0 mismatches) and the reset
simulation passed; the top's steps had no top to run on.

Fourth attempt, commit ``02288c5``, same build folder
----------------------------------------------------

The route stage now gives a global route outside its bound up to two more
rounds of repair, each legalized and routed again incrementally, before it
stops. Run on the third attempt's top tree (``cts.odb``), the first extra
round took the hold miss of -13.1 ps to +7.0 ps (setup +10.7 ps). The
change reran the tile from its route stage (its earlier stages were up to
date), and the new views reran the top from its scan stage. The tile
stages ran with ``make tile-final tile-views NUM_THREADS=8``, then
``make signoff NUM_THREADS=8`` ran every step, the tile's stages being up
to date. Both levels reached GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - tile route
     - 1,350 s
     - no overflow, 0 router violations; repaired setup -4.6 ps, hold
       -1.7 ps on the global route, within the bound; extracted setup
       -13.3 ps at SS, hold -8.4 ps at FF
   * - tile eco
     - 2,157 s
     - incremental global route stopped (GRT-0232), every net routed
       again, 0 router violations; setup -19.6 ps, hold +2.2 ps, 4 slew
       violations with the scan enable free
   * - tile final
     - 185 s
     - 55,715 cells, 8,813.3 um2 with taps, utilization 52.1%; insertion
       430.6 to 537.6 ps at SS, 248.0 to 315.9 ps at FF
   * - top scan to stitch
     - 304 s
     -
   * - top cts
     - 478 s
     - top register mean 751.3 ps at SS, 9.8 ps before the tiles'
       registers; 558 hold buffers
   * - top route
     - 1,004 s
     - setup +1.3 ps, hold -13.1 ps after the first repair (the same scan
       shift path as in the third attempt); after one more round setup
       +4.6 ps, hold +7.0 ps; 0 router violations; extracted setup
       -4.9 ps at SS, hold -49.6 ps at FF
   * - top eco
     - 1,016 s
     - clock balance: hold -48.9 ps into the tiles, +77.7 ps out of them,
       setup +61.8 ps into them, four chain buffers for a worst of
       -11.0 ps; 2,854 hold buffers (the repair stopped at -7.4 ps,
       RSZ-0064); every wire taken off and the top routed again whole,
       0 router violations; setup -34.8 ps at SS (-12,610.5 ps in all),
       hold -21.0 ps at FF
   * - top final
     - 334 s
     - 17,832 cells, utilization 78.6%; register insertion 262.5 to
       927.5 ps at SS

The tile's sign-off (``-j 4``, beside the top's flow) ended SIGNOFF FAIL
with 23 checks passed: port skew at SS read 50.1 ps against 50 ps
(``rst_out_reg`` early, 48.8 ps on the second attempt), beside the listed
setup (-18.9 ps at SS, 13 generator inputs) and scan enable slew (up to
0.336 ns). With that miss listed, the run again with ``--record`` ended::

    SIGNOFF OPEN fei_tile (not signed off): 22 passed; open: slack, clocks, electrical

with IR 0.258% on VDD and 0.250% on VSS, drc and lvs passing, mutants
30 of 30 and 18 of 20 control, and coverage 100% of lines and 99.4% of
branches.

The top's whole sign-off (``-j 8``, 51 minutes, drc the longest check at
3,078 s) ended::

    SIGNOFF FAIL fei_top (not signed off): 22 passed; failed: routing, ir, slack, clocks, electrical, record; open: levels

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - drc, lvs, grid, parasitics, power, corners, exceptions, constrained, sdc, macros, crossings, equiv, bench, gatesim, coverage, mutants
     - pass (drc ran the deck's 258 rules; power 320 mW at TT on the
       workload; mutants 27 of 30 and 20 of 20 control; coverage 100% of
       lines, 99.3% of branches)
   * - routing
     - 0 router violations, 0 opens and shorts; failed only because the
       pending row of the second pass's 12 violations no longer matched
       anything (the row is now removed)
   * - slack
     - setup -34.8 ps at SS (1,139 endpoints, 12.61 ns in all), worst
       ``mem_port[0]_reg`` to ``mem_wdata[63]_reg``, most of the rest
       generator inputs into the tiles; hold -33.2 ps at SS, -25.3 ps at
       TT and -21.0 ps at FF in both modes, on scan shift paths from
       ``mem_wdata[*]_reg`` into ``u_head.scratch[*]_reg/SI``
   * - electrical
     - slew 0.340 ns against 0.32 ns at SS at the input of
       ``clkbuf_0_u_head.scratch_clk`` and at ``_4108_/Y`` (an INVx1
       driving the tile reset ``tile_rst[8]`` about 95 um)
   * - clocks
     - port skew 134.0 ps at SS (``u_head.scratch[27]_reg`` late), 83.2 ps
       at TT, 60.9 ps at FF (``u_core_reset.second_stage``); clock slew
       68.9 ps at TT at ``mem_wdata[49]_reg/CLK`` (4 pins)
   * - ir
     - VDD 0.874%; VSS 2.286% against 2.0% at the hold buffer
       ``hold10746`` in the south band
   * - record
     - the figures moved from those recorded on the second pass (cell
       area 2,058.1 against 1,870.4 um2, hold -33.2 against +2.4 ps)
   * - levels
     - open, since the tile's run is OPEN

With the misses listed (and the stale routing row removed), the top's
sign-off of the same build again with ``--record`` (``-j 6``, 62 minutes,
at commit ``0d22dc4``) ended::

    SIGNOFF OPEN fei_top (not signed off): 23 passed; open: ir, slack, clocks, electrical, levels

The project's own steps: the reset simulation passed; the scan shift
simulation passed at both levels (tile 24 chains, 10,671 bits; top 200
chains of 100 to 380 flops, 91,076 bits, 0 mismatching bits); flat timing
failed with setup -40.3 ps at SS (211 endpoints, all top to tile) and hold
-21.0 ps at FF (11 endpoints, the same shift paths into
``u_head.scratch``, which the top's sign-off reads too). Into the tiles,
flat hold is -2.4 ps at ``gen1_valid``, where the second pass, on views
written without a SPEF, read -33.6 ps. The measurements passed but one: SLVT 4.54%
(tile) and 3.83% (top), tile utilization 52.1%, widest channel 10.368 um,
gated flops 99.7% and 86.8%, no memory enable idle and 0.066% of cycles at
full load, idle power 7.7% and partial load 26.5% of full load; the IR sum
at 1.25 times full load read 3.180% against 3%, from the top's VSS drop.
``make signoff`` ended with four failed steps: the tile's sign-off (before
its port skew was listed), the top's sign-off, flat timing and the
measurements.

Three of the top's misses share one cause. The clock gate
``u_head.scratch_gate`` is an ICGx1, and the tree builder put its tree's
root buffer (BUFx16f) among the gated registers, 24.5 um from the gate.
Extracted, its output slew is 340 ps at SS (98.7 ps on the tree stage's
estimate), so the scratch registers are clocked late: they set the port
skew, the shift paths into their scan inputs miss hold, and the root
buffer's input breaks the slew limit. The ECO's hold repair had left
-7.4 ps before the whole route again. The top's tree stage now sizes a
clock gate up to x4 where its loads stand over 10 um away (three gates on
this top, commit ``01ca424``); on the tree stage's estimate the gate's
slew falls to 32.3 ps. The VSS drop comes from the ECO's 2,854 hold
buffers in the south band under the tiles' inputs, and the setup miss from
the narrow window into the tiles, for which no clock balance serves: one
chain buffer moves hold into the tiles by 10.2 ps at FF and setup by
18.2 ps at SS.

Fifth attempt, commit ``01ca424``, stopped in the top's ECO
-----------------------------------------------------------

``make signoff NUM_THREADS=8`` in a second clone, on a copy of the fourth
attempt's tile and top stages. The top's tree stage sized three clock gates
up to ICGx4 (``u_arbiter.read_gate``, ``u_head.scratch_gate``,
``u_head.stage_gate``), and the top reran from its tree stage; the tile's
stages were up to date, and its sign-off ended SIGNOFF OPEN (23 passed;
open: slack, clocks, electrical).

On the routed top, extracted, before any ECO:

.. list-table::
   :header-rows: 1

   * - Pin, SS
     - Fourth attempt (ICGx1)
     - Fifth attempt (ICGx4)
   * - ``u_head.scratch_gate.gate/GCLK`` slew
     - 188.5 ps
     - 55.9 ps
   * - ``u_head.scratch[27]_reg/CLK`` arrival
     - 798.0 ps
     - 732.7 ps
   * - ``mem_wdata[27]_reg/CLK`` arrival
     - 817.4 ps
     - 765.9 ps

So before the ECO the scratch registers were not late in either attempt;
on the fourth, the gate's slew rose from 188.5 to 340 ps and its registers
came 134 ps after the mean only after the ECO's clock balance, hold
buffers and whole route again.

The route stage needed both extra rounds of repair (hold -45.3 ps, then
setup -23.0 ps with hold -9.8 ps, then +2.4 and +8.3 ps), and extraction
then read setup -54.0 ps at SS (``mem_port[0]_reg`` to
``mem_wdata[53]_reg``, its capture clock 52 ps before the launch) and hold
-43.8 ps at FF. In the ECO the clock balance added three chain buffers for
a worst of -12.9 ps, and the hold repair stopped at its buffer limit
(RSZ-0060) after 3,256 buffers. Its incremental global route then ran on
one thread for over 45 minutes without a line of output, and the run was
stopped at 04:13, 52 minutes into the ECO (the fourth attempt's whole ECO
took 17). The incremental route is wasted at the top anyway, since the ECO
then takes every wire off a level with hardened blocks and routes it again
whole. The gate sizing stays in the flow, but no top with it has reached
GDS or sign-off.

The probe top on corrected views
--------------------------------

The flow of ``de1700f`` (memory columns spaced 0.96 um) on the tile of
run record *Tile to GDS at the frozen outline* with views written through a
SPEF, six threads, a build folder of its own:

* route (1,233 s): no overflow, 0 router violations, where the second pass
  ended its bounded route with 12, five of them at memory abutments;
  extracted setup +5.0 ps, hold -52.6 ps at FF;
* ECO (1,369 s): the clock balance read hold -52.6 ps into the tiles,
  +67.9 ps out of them and setup +77.1 ps into them, and added four chain
  buffers for a worst of -11.8 ps; the hold repair then placed 3,228
  buffers and stopped at its limit (RSZ-0060); 0 router violations;
* final: 18,269 cells, setup -36.8 ps at SS (-14,870.6 ps in all), hold
  -0.9 ps at FF, 25 slew violations with the scan enable free;
* flat timing: setup -24.7 ps at SS (96 endpoints, top to tile), hold
  -8.6 ps at FF (844 endpoints, top to tile);
* sign-off of its layout, ``signoff run signoff/fei_top.toml --only
  parasitics,slack,electrical,clocks,ir,routing,lvs,power,corners,exceptions,constrained,sdc``
  (a whole run beside other jobs was stopped by the kernel's out-of-memory
  killer after its first eleven checks had passed): SIGNOFF FAIL, 7
  passed. Routing passes (0 router violations); lvs, parasitics, power,
  corners, exceptions, constrained and sdc pass. Slack fails on setup
  -36.8 ps at SS (877 of 8,186 endpoints, 14.87 ns in all, worst
  ``gen2_data[433]`` into ``u_tile2``) and hold -0.9 ps at FF (one scan
  shift path); electrical on the scan enable's slew at 20 to 25 flops of
  the arbiter (up to 0.349 ns against 0.32 ns); IR on VSS, 2.73% against
  2.0% at a hold buffer in the south band (428.1, 6.5 um), where the ECO's
  3,228 hold buffers went; clocks on port skew (82.3 ps at SS,
  ``u_core_reset.second_stage`` late). drc was not run.

The top's window into the tiles is too narrow for its clock balance: the
register tree's mean reads 787 ps at SS on the tree stage's estimates and
885 ps on the global route of the clean build, and 701 ps extracted on this
probe (786.7 ps at its own tree stage), so no balance set at one stage holds
at the next, and a hold repair of thousands of endpoints costs the setup of
the same paths.

Where the top's clock estimates part
------------------------------------

A probe on the probe top's routed database (before its ECO) read the clock
arrival at SS under each set of parasitics in one session. The tree stage
estimates clock wires as M5 (``set_wire_rc -clock -layer M5``); the
platform's default and M7 are given for comparison.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - ``clock_delay_0/A``, end of the register trunk (ps)
     - ``sched_entry[551]_reg`` (ps)
     - ``u_head.scratch[4]_reg`` (ps)
     - ``u_tile0/core_clk`` (ps)
   * - placement, platform clock wire (51 ohm/um)
     - 325.9
     - 850.4
     - 903.8
     - 335.4
   * - placement, clock wire as M5 (the tree stage)
     - 222.8
     - 741.1
     - 793.2
     - 262.3
   * - placement, clock wire as M7
     - 180.1
     - 678.6
     - 727.4
     - 227.6
   * - global route
     - about 228 (227.7 at ``clock_trunk_5/Y``)
     - 776.3
     - 887.4
     - 280.3
   * - extracted
     - 168.0
     - 661.5
     - 801.4
     - 264.3

The trunk reads about the same on the tree stage's estimate and on the
global route (each of its five buffers and about 90 um of wire: 44 to 46 ps
a stage) and 32 ps a stage extracted. Below the trunk the two estimates
part by register, by 35 ps at ``sched_entry[551]_reg`` and by 94 ps at
``u_head.scratch[4]_reg``, while the tiles' clock pins move by 18 ps; so the
balance that the tree stage sets moves at global route, where the route
stage judges its bound, and again by extraction. Along the clock path of ``u_head.scratch[4]_reg`` the
stages below the register tree's leaf buffer read, on the tree stage's
estimate, global route and extraction: 65.5, 95.3 and 106.3 ps from
``clkbuf_leaf_7_core_clk`` through the clock gate ``u_head.scratch_gate``;
40.5, 50.8 and 53.7 ps through the gated root buffer; 35.6, 54.3 and
53.1 ps through the far-pin buffer ``clkfar_159350``. There the global
route agrees with extraction and the tree stage's M5 estimate reads a
third fast, while on the trunk the tree stage agrees with the global route
and extraction reads a third fast: one clock wire resistance cannot stand
for both. Estimating the trunk and the short gate and leaf nets each on
their own layers at the tree stage, and judging the route stage's bound on
estimates that agree with extraction (the route script is shared with the
tile, so its change reruns the tile), are the next steps; neither has been
run.

Why the trunk reads fast extracted
----------------------------------

A probe on a top routed with the flow of ``02288c5`` on the second
attempt's tile (six threads, a build folder of its own) compared the
trunk's nets under the global route's estimate, which uses the platform's
layer values, and under the SPEF. Global and detailed routing put the
trunk on the same layers (83.8 um of M4 a net on the first four, M7 on the
last) with lengths within 1%. The difference is capacitance: the trunk's
wires have no close neighbours (under 0.2 fF of coupling a net), and
extraction gives them 0.080 to 0.086 fF/um on M4 and 0.111 fF/um on M7,
where the platform's values are 0.189 and 0.147 fF/um, fitted to dense
signal routing. The tiles' clock nets, also on M4 but with neighbours,
extract at 0.117 to 0.147 fF/um.

.. list-table:: A middle trunk stage at SS, late arrival without derates
   :header-rows: 1

   * - Parasitics
     - Stage delay (ps)
     - Net capacitance (fF)
   * - global route, platform layer values
     - 46.8
     - 16.0
   * - global route, capacitance from the SPEF
     - 34.4
     -
   * - global route, resistance from the SPEF
     - 45.0
     -
   * - global route, both from the SPEF
     - 33.2
     -
   * - SPEF
     - 33.0
     - 7.2

The capacitance accounts for 12 of the 14 ps a stage, most of it through the
next buffer's input slew (52 against 28 ps). An estimate of the trunk with
the capacitance of an unshielded wire, at the tree stage and on the global
route, is the next step; it has not been run. The leaf and clock gate nets,
where global route and extraction agree, were not examined in this probe.
