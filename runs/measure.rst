Measurements outside sign-off
=============================

The targets that ``signoff`` does not judge are measured by the scripts in
``scripts/measure``, which ``make measure`` and its parts run. They cover the
SLVT share, tile utilization, top channels, gated flops, schedule memory
enables, idle and partial-load power and the summed IR drop. Each script
prints a last line of the form ``measure NAME: ...: pass`` or ``miss``, or
``measure NAME: cannot run (reason)``, and exits 0, 1 or 2 to match. Make
stops with its own exit code on either failure, so the printed line gives the
verdict. This record covers the first runs of the scripts, each on a real
input and on a bad one. The tile's final database appeared during the work
and was measured read-only. It was built from the RTL before commit
``a8365b2``, which widened the decoder's start count. The top had no placed or
final database during these runs.

Bench with the loaded ports chosen
----------------------------------

The partial run of the testbench now takes ``+ports=A,B`` for the two loaded
ports (6 and 7 by default), so that the tile's power runs see tile 0 both
loaded and disabled. Both levels still pass every run:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/fei_top.toml --only bench -j 3``
     - 15 of 15 items passed, 125 s, throughput 100%, latency 10 cycles
   * - ``signoff run signoff/fei_tile.toml --only bench -j 3``
     - 14 of 14 items passed, 138 s, throughput 100%, latency 10 cycles

Both runs were repeated on commit ``9edc8f1`` with the same items and
figures (126 s and 156 s). The partial run was also started by hand from the
bench binaries that these runs built, with ``+test=partial +period_ns=1``,
with the same lines on both commits:

.. list-table::
   :header-rows: 1

   * - Level
     - Plusargs
     - Last lines
   * - top and tile
     - ``+ports=0,1``
     - ``cycles 5579, words in 3000, words out 3000``, ``BENCH PASS``
   * - top and tile
     - ``+ports=3,3``
     - ``partial: +ports=3,3 does not name two ports``, ``BENCH FAIL (1 mismatches)``
   * - top and tile
     - ``+ports=6``
     - ``partial: +ports=6 does not name two ports``, ``BENCH FAIL (1 mismatches)``

Schedule memory enables
-----------------------

``make measure-sched`` builds the bench from RTL with ``tb/sched_monitor.sv``
beside it and runs the idle and workload runs (3 cores, 2 min 50 s). The
first run passed, but it divided the enabled cycles by every cycle of the
run, including reset and the register writes before the traffic, and counted
the schedule writes themselves as load. The monitor now also counts the
cycles in which the bench drives traffic, and the load is judged over those.
The idle run is still held to its whole length. The counts below were the
same on commit ``9edc8f1``.

.. list-table::
   :header-rows: 1

   * - Count
     - Whole run (first run)
     - Cycles with traffic (now)
   * - idle, enabled cycles of all memories
     - 0 of 1,759
     - 0 of 1,759 (whole run)
   * - workload, memories 0 to 4
     - 7 of 11,167 (0.063%)
     - 1 of 3,019 (0.033%)
   * - workload, memories 5 to 7
     - 9 of 11,167 (0.081%)
     - 2 of 3,019 (0.066%)

::

    measure sched_enables: 0 enabled cycles idle, at most 0.066% at full load
    (target none idle, at most 2% at full load): pass

The workload's schedule entries each last 1000 frames, so the memories fetch
only a few times in the run. A schedule of short entries fetches far more
often, and none was run.

Power of the tile
-----------------

``power_ratios.py --run --cores 1`` made the tile's four power runs on the
final database, two at a time (77 min). The top's three runs were left out
because the top has no final database.

.. list-table::
   :header-rows: 1

   * - Run
     - Workload
     - Length
     - Power of tile 0
   * - workload
     - ``test=workload``
     - 11,176 ns
     - 10.871 mW
   * - idle
     - ``test=idle``
     - 1,758 ns
     - 2.784 mW
   * - loaded
     - ``test=partial +ports=0,1``
     - 5,580 ns
     - 13.806 mW
   * - disabled
     - ``test=partial``
     - 5,580 ns
     - 0.871 mW

::

    measure idle_power tiles: 25.6% of full load (target at most 18%): miss
    measure partial_power tiles: 37.8% of full load (target at most 30%): miss
    measure idle_power: cannot run (build/fei_top/final.odb does not exist)

These two misses do not measure the targets. signoff gives the mean power
over the whole run, and the configurations set no window. In the RTL run of
the same workload the bench drives traffic in 3,019 of 11,167 cycles and
spends the rest in reset and register writes, so the mean lies far below full
load. The loaded tile of the
partial run, with denser traffic, draws more than the tile at "full load". The
ratios need power taken over the traffic alone, which needs the bench to
print the window as figures and the configurations' power section to take it.

Power window
------------

The workload, idle and partial runs of the bench now print the start and end
of their steady state as ``FIGURE power_from_ns N`` and ``FIGURE power_to_ns
N``, in whole nanoseconds. The ``[power]`` sections of both configurations
name these figures as ``from_ns`` and ``to_ns``, so the power check averages
only that stretch of the run. The window opens once every port that the run
drives has taken its first word and ``LATENCY`` + 1 more cycles have passed,
which is after reset, the register writes, the last ring response and the
220-cycle schedule start. It closes in the cycle after the first of those
ports has taken its last word, before the drain and the counter reads. The
start is rounded up and the end down.

The idle and partial runs had under 2,000 cycles of steady state, so both were
lengthened to 2,500 words on each driven port (from 1,000 idle words and 1,500
loaded words). The idle run now waits for its eight ``CNT_FRAMES_HI`` reads to
return before the idle blocks start, so that the ring is quiet in its window.
The workload's traffic is unchanged. The windows are the same at both levels
and for every choice of ``+ports``:

.. list-table::
   :header-rows: 1

   * - Run
     - Window
     - Cycles in the window
     - Cycles in the run
   * - ``test=workload``
     - 6,412 to 9,326 ns
     - 2,914
     - 11,176
   * - ``test=idle``
     - 976 to 3,463 ns
     - 2,487
     - 4,115 (1,758 before)
   * - ``test=partial``, also with ``+ports=0,1``
     - 2,961 to 5,448 ns
     - 2,487
     - 6,984 (5,579 before)

A copy of the bench with counters between the two figures, built from RTL
and not kept, showed what each window holds. In the workload every port took
a word in 2,234 to 2,293 of the 2,915 cycles, since the run leaves about 22%
of cycles invalid. In the idle run every port took an idle word in every
cycle. In the partial run the two loaded ports took a word in every cycle and
the six others none. Neither ring port carried a valid byte in any window.
Note that the loaded ports of the partial run are driven in every cycle and
the workload's ports in about 78% of cycles, so the partial-load share weighs
two ports at a denser load than the full-load run.

Two faults of the partial run were fixed at the same time. The ``STATUS``
reads at its end went to nodes 1, 6 and 7 whatever ``+ports`` named, and now
read every node, so both loaded ports and all disabled ones are checked (46
ring responses instead of 41). ``+ports`` was accepted with text after the
two ports, and must now read back exactly as the two numbers. The partial run
was started from the bench binary of the top's run below with ``+test=partial
+period_ns=1``:

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Last lines
   * - ``+ports=0,1``
     - ``cycles 6984, words in 5000, words out 5000``, ``BENCH PASS``
   * - ``+ports=2,5``
     - ``cycles 6984, words in 5000, words out 5000``, ``BENCH PASS``
   * - ``+ports=0,1,2``
     - ``partial: +ports=0,1,2 does not name two ports``, ``BENCH FAIL (1 mismatches)``
   * - ``+ports=0,1x``
     - ``partial: +ports=0,1x does not name two ports``, ``BENCH FAIL (1 mismatches)``
   * - ``+ports=3,3``
     - ``partial: +ports=3,3 does not name two ports``, ``BENCH FAIL (1 mismatches)``
   * - ``+ports=6``
     - ``partial: +ports=6 does not name two ports``, ``BENCH FAIL (1 mismatches)``

A bench binary built before the change passes ``+ports=0,1,2`` (``cycles
5579``, ``BENCH PASS``). Both levels pass every run, and each of the three
runs prints each figure once:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/fei_top.toml --only bench -j 3``
     - 15 of 15 items passed, 138 s, RTL simulation 23.2 s
   * - ``signoff run signoff/fei_tile.toml --only bench -j 3``
     - 14 of 14 items passed, 131 s, RTL simulation 22.1 s
   * - ``signoff validate`` on both configurations
     - keys, types and limits valid

The bench also reports the two figures of the workload run as
``bench_power_from_ns`` and ``bench_power_to_ns``. No power run has been made
with the window, because both final databases were being rebuilt, so the
windowed idle and partial-load shares are not known yet. The idle counts of
the schedule memory enables above were taken on the shorter idle run.

Scripts on real and bad inputs
------------------------------

The odb scripts were run by hand with ``DB=... openroad -exit -no_splash
-threads 1 scripts/measure/NAME.tcl``. The databases named stub were written
for these runs from the kit's LEF and are not kept: a top with one RVT
inverter, and strips of eight 85.104 x 212.76 um tile blocks at pitches of
92.448 um, 100.104 um and 80 um, with 10.368 um from the last tile to the
east edge of the die. The python scripts were run on the same databases, on
the bench logs and through ``make``.

.. list-table::
   :header-rows: 1

   * - Script
     - Input
     - Printed result
     - Exit
   * - ``slvt_share.tcl``
     - tile, final
     - 2804 SLVT, 14191 LVT, 39443 RVT, 4.97% of 56438 cells: pass
     - 0
   * - ``slvt_share.tcl``
     - tile, placed
     - 2148 SLVT, 12473 LVT, 34680 RVT, 4.36% of 49301 cells: pass
     - 0
   * - ``slvt_share.tcl``
     - stub strip with one SLVT inverter
     - 100.00% of 1 cells in fei_top: miss
     - 1
   * - ``slvt_share.tcl``
     - ``build/fei_top/final.odb``, missing
     - cannot run (does not exist)
     - 2
   * - ``slvt_share.tcl``
     - a text file
     - cannot run (database file is not an OpenDB Database)
     - 2
   * - ``tile_utilization.tcl``
     - tile, final
     - cells 8776.9 um2, taps 79.7 um2, core 17468.0 um2, 50.7% (target 52%): miss
     - 1
   * - ``tile_utilization.tcl``
     - tile, placed
     - cells 7919.1 um2, taps 79.7 um2, core 17468.0 um2, 45.8% (target 52%): miss
     - 1
   * - ``tile_utilization.tcl``
     - stub top
     - cannot run (holds fei_top, not fei_tile)
     - 2
   * - ``tile_utilization.tcl``
     - a text file
     - cannot run (database file is not an OpenDB Database)
     - 2
   * - ``channel_widths.tcl``
     - stub strip, pitch 92.448 um
     - channels 7.344 um, east end 10.368 um, widest 10.368 um: pass
     - 0
   * - ``channel_widths.tcl``
     - stub strip, pitch 100.104 um
     - channels 15.000 um, widest 15.000 um: miss
     - 1
   * - ``channel_widths.tcl``
     - stub strip, pitch 80 um
     - cannot run (u_tile0 to u_tile1 overlaps by 5.104 um)
     - 2
   * - ``channel_widths.tcl``
     - tile, final
     - cannot run (0 tile macros, not 8)
     - 2
   * - ``channel_widths.tcl``
     - ``build/fei_top/final.odb``, missing
     - cannot run (does not exist)
     - 2
   * - ``gated_flops.py``
     - tile, final
     - 99.7% of 9103 flops: pass
     - 0
   * - ``gated_flops.py``
     - ``build/fei_top/final.odb``, missing
     - cannot run (no result from scripts/gated_flops.tcl)
     - 2
   * - ``gated_flops.py``
     - stub top
     - cannot run (no flops)
     - 2
   * - ``sched_enables.py``
     - idle and workload runs
     - 0 enabled cycles idle, at most 0.066%: pass
     - 0
   * - ``sched_enables.py``
     - kept logs, the workload run given as the idle run
     - 62 enabled cycles idle: miss
     - 1
   * - ``sched_enables.py``
     - kept logs, ``--load-test partial``, whose log does not exist
     - cannot run (No such file or directory)
     - 2
   * - ``power_ratios.py``
     - the tile's four runs above
     - tiles 25.6% idle and 37.8% partial: miss, top: cannot run
     - 2
   * - ``power_ratios.py``
     - ``make measure-power MEASURE_POWER_RUN=`` before the runs, no reports
     - cannot run (report.json cannot be read)
     - 2
   * - ``ir_sum.py``
     - ``make measure-ir``, no sign-off reports
     - cannot run (No such file or directory)
     - 2

The final tile holds 8,857 um2 of cells and taps, against the 9,127 um2 of the
first routed tile for which the outline was sized. Its 50.7% is a miss of the
52% target, which the script holds to 51.5% to 52.5%.

Changes to the scripts
----------------------

``ir_sum.py`` read the drop from a check's figures as a plain number, but a
sign-off report keeps each figure of a check as a record with its value, so a
drop found only in the check was refused. It now reads the value from the
``ir`` check, requires the report to be of the level it is given for, and
cannot run when the check is in error or has no figure. signoff writes the
figure only once every supply net is solved, so a level that failed its own
share (0.4% or 2.0%) still gives a true drop for the sum.

``power_ratios.py`` now checks that each report is of the level it is read
for, takes its figures from the power check, writes each run's log beside its
folder and takes the top's database as ``--top-database``. ``gated_flops.py``
and ``sched_enables.py`` can judge kept output (``--log``, ``--logs``), and
``gated_flops.py`` no longer takes a pass line from a run that exited with an
error. In ``mk/measure.mk`` the build and report folders are
``MEASURE_BUILD`` and ``MEASURE_REPORTS``, and a target that measures both
levels exits with the worse of the two codes, so that a level that cannot run
is not hidden behind a miss of the other.

Tests
-----

``tests/test_measure.py`` feeds the python scripts the inputs in
``tests/cases/measure``. They are sign-off reports with and without the
figure, with a failed or erroring check, of the wrong level, over the limit
and cut short, outputs of ``scripts/gated_flops.tcl`` and bench logs. It runs
with ``/usr/bin/python3 -m pytest -q tests/test_measure.py``::

    32 passed in 2.15s

To see the tests fail, a copy of the scripts was run with four verdicts
broken (the IR comparison reversed, a failed power check accepted, a share
line without a verdict accepted, idle enables ignored). Six tests failed, one
or more for each.

Not run
-------

* The top had no final database, so its SLVT share, channels and gated flops,
  its power runs and both levels' IR runs were not made, and ``ir_sum.py``
  has not run on real reports. The channel check has only seen stub strips.
* The idle and partial-load shares above are whole-run means and do not
  measure the targets. The power check has not run with the window, so the
  windowed shares are not measured.
* ``make ci`` does not run ``tests/test_measure.py``.

Windowed power of the frozen tile
---------------------------------

``python3 scripts/measure/power_ratios.py --run --cores 1`` on the frozen
tile's final database, with the windows above (four power runs, two at a
time, 75 minutes):

.. list-table::
   :header-rows: 1

   * - Run
     - Workload
     - Window
     - Power of tile 0
   * - workload
     - ``test=workload``
     - 2,914 ns
     - 35.782 mW
   * - idle
     - ``test=idle``
     - 2,487 ns
     - 2.605 mW
   * - loaded
     - ``test=partial +ports=0,1``
     - 2,487 ns
     - 45.160 mW
   * - disabled
     - ``test=partial``
     - 2,487 ns
     - 0.472 mW

::

    measure idle_power tiles: 7.3% of full load (target at most 18%): pass
    measure partial_power tiles: 32.5% of full load (target at most 30%): miss
    measure idle_power: cannot run (build/fei_top/final.odb does not exist)

The partial-load miss comes from the run, not yet from the design: its
loaded tiles carry a word in every cycle and draw 45.2 mW, a quarter above
the 35.8 mW of a tile at line rate. The partial run needs the workload's
traffic on its loaded ports before this figure measures the target. The
whole design, with the top's own cells, was not measured in this pass.

Partial-load traffic
--------------------

The loaded ports of the partial run are now driven with ``invalid_pct`` 22,
as in the workload run, instead of taking a word in every cycle. They still
carry 2,500 words each, so the run takes 7,686 cycles and its window is 2,961
to 6,126 ns (3,165 cycles, 2,487 before). An RTL copy of the bench with a
counter between the two figures, not kept, was run with the sign-off seed. The
two loaded ports took 2,470 and 2,492 words in the window (78.0% and 78.7%),
the same with ``+ports=0,1``, and the workload's ports took 2,233 to 2,292 of
2,914. ``signoff run --only bench -j 2`` passed 14 of 14 items on the tile
(229 s) and 15 of 15 on the top (261 s), with ``cycles 7686, words in 5000,
words out 5000, ring responses 46`` and ``BENCH PASS`` in both partial runs.
The loaded and disabled power runs have not been repeated, so the 45.160 mW
and the 32.5% share above still belong to the denser traffic.
