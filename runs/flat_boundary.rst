Flat timing at the tiles' edges
===============================

In the build at ``2964150`` (run record *Clock pin width and gaps at short
edges*) flat timing failed hold at SS in both modes on 294 paths from the
tiles' ``pcs_data`` registers to the top's ``pcs`` output ports, by up to
7.5 ps, while the top's own sign-off, which times the tiles through their
views, passed them (worst +1.8 ps at SS). This record finds where the two
analyses part, mends it, and gives the figures of the build that carries the
mend.

Where the two analyses part
---------------------------

The worst path, ``u_tile7/pcs_data[204]_reg`` to ``pcs7_data[204]`` in func at
SS, was timed four ways on the routed databases of ``2964150``, each in a
session of one corner: the top with the tiles' views, as the sign-off reads
it; flat timing as ``make flat-timing`` ran it; flat timing with the
sign-off's reference register; and flat timing with that register and the
nets across the tiles' edges joined (below).

.. list-table:: ``pcs7_data[204]``, hold at SS in func (ps)
   :header-rows: 1

   * - Session
     - Reference register (early arrival)
     - Arrival at the port
     - Slack
   * - top on the tiles' views
     - ``mem_wdata[54]_reg/CLK`` (867.0)
     - 881.8
     - +4.7
   * - flat timing as run
     - ``u_ram2.u_macro/clk`` (875.9)
     - 878.5
     - -7.5
   * - flat timing, sign-off's reference
     - ``mem_wdata[54]_reg/CLK`` (867.0)
     - 878.5
     - +1.5
   * - flat timing, sign-off's reference, nets across the edge joined
     - ``mem_wdata[54]_reg/CLK`` (867.0)
     - 883.7
     - +6.7

Two faults of the flat timing script account for the 12.2 ps between the
first two rows.

*The reference register.* Both analyses count the port budgets from the
register whose clock arrival lies nearest the mean of the top's registers.
The sign-off's ``at_mean_arrival`` leaves the memories and the tiles out of
that mean, reads 609 registers (mean 937.8 ps at SS) and names
``mem_wdata[54]_reg``. Flat timing's own procedure left the eight memories'
clock pins in, read 617 (mean 938.5 ps) and named the clock pin of memory 2.
The two lie 3 ps apart in mean arrival (936.2 and 939.2 ps) but 8.9 ps apart
in early arrival, which the hold budget counts from: the register's path
runs through the packet clock gate and spreads 138 ps between early and late,
the memory's 127 ps. Flat timing now names the register as the sign-off does:
its latencies procedure with the memories left out, the tiles' registers
left out, and the register whose rising arrival lies nearest the mean.

*The parasitics of nets across the edge.* Flat timing read the top's SPEF and
then the tile's SPEF once for each tile with ``read_spef -path``. On the net
from ``u_tile7/output821`` to the top's ``hold10744`` OpenSTA then held
1.18 fF of wire, where the tile's part alone is 2.68 fF (1.55 fF of it a
coupling to the ``pcs_data[201]`` port net) and the top's part 0.20 fF. Read
with the top's SPEF alone the net held none, with the tile's alone 0.61 fF,
and with the tile's first and the top's after it none again. A net across
the edge keeps the network of whichever file came last, and a small case
(``tests/test_merge_spef.py``) shows the loss of couplings: of two port nets
of a block coupled to each other, the one whose SPEF lists the coupling with
the other net's node first loses it. Flat timing now joins each net across a
tile's edge first (``scripts/merge_spef.py``): the top's network and the
tile's network of the port become one, the port node and the pin node one
inner node, and each coupling a grounded capacitance on the net's own node,
which is what OpenSTA's ``read_spef`` does with a coupling by default. The
tile's file, without its port nets, is still read once a tile with
``-path``. With the nets joined the path above arrives 5.2 ps later.

Every tile pin, both ways
-------------------------

``make boundary-agreement`` compares, at each of the 11,792 tile pins but the
clocks, the worst setup and hold slack that the top reads through the views
with the slack of the same paths in flat timing, in func at SS and FF. On the
routed databases of ``2964150`` with both mends (the views as the build wrote
them), the views read the tiles' outputs and inputs no better than flat
timing by more than 1.3 ps for hold and 5.9 ps for setup, and both name
``mem_wdata[54]_reg`` at SS:

.. list-table:: Views minus flat, func at SS, ps (excerpt of ``boundary_agreement_ss.txt``)
   :header-rows: 1

   * - Pins
     - Setup
     - Hold
     - Worst flat hold (views)
   * - ``pcs_data`` outputs (4,224)
     - +1.9 to +4.8
     - -3.3 to -1.2
     - +3.0 (+1.8)
   * - ``scan_out`` outputs (200)
     - +2.0 to +2.3
     - -1.5 to -1.2
     - +4.3 (+3.1)
   * - ``gen_ready`` outputs (8)
     - +5.5 to +5.9
     - -4.7 to -4.4
     - +126.8 (+122.3)
   * - ``gen_data`` inputs (4,224)
     - -28.5 to -20.4
     - -6.2 to -0.4
     - +94.2 (+92.7)
   * - ``ring_fwd_in_valid`` inputs (8)
     - -25.6 to -20.9
     - -3.5 to +1.3
     - +195.3 (+191.9)

The views read most inputs worse than flat timing, as the tile's derates and
the 100 ps input slew in its setup arcs make them, and every output within a
few picoseconds of it. A miss that flat timing has at a tile pin therefore
shows in the top's own timing within the top's repair margin.

Two changes to the views were tried on the same databases and left out,
since each moved the views further from flat timing. Writing each output
pin's capacitance as zero (on the reading that ``write_timing_model`` counts
the tile's own net twice) moved the ``pcs_data`` hold gap at SS from
-3.3 to -1.2 ps to -14.8 to -1.4 ps, which fits tables that take the whole
load at the driver as their index, so the views keep the pin's capacitance.
Writing the tile's views at the 36 ps clock slew that the top brings to the
tiles' pins, with the output capacitance zeroed as well, moved the same gap
to -9.1 to +4.3 ps at SS and -5.2 to +1.8 ps at FF, optimistic at some
outputs. The arcs themselves moved by 6 ps at SS with the clock slew.

The build
---------

Both mends are in the flat timing scripts (commit ``d31753e``), which no stage
of the flow reads. One ``make signoff NUM_THREADS=11 SIDE_JOBS=4
SIGNOFF_RECORD=1`` at ``d31753e``, on a checkout with no local change and the
build folder of ``2964150``, found every stage of both levels up to date by
the content of its inputs, so the databases, GDS and parasitics are those of
``2964150``: the top's ``core_clk`` pin at 0.024 um on M5, the M3 pads of the
supply via stacks stretched to 0.054 um and guarded while routing. It ran
both sign-offs, flat timing, the boundary agreement, the reset and scan
simulations, the views, the pin order, shape width and line end checks and
the measurements on them:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff`` fei_tile
     - SIGNOFF PASS, 27 passed (1,860 s); setup +4.6 ps at SS, hold +5.7 ps
       at SS and +3.9 ps at FF, port skew 47.5 ps
   * - ``signoff`` fei_top
     - SIGNOFF PASS, 29 passed (2,946 s); setup +8.5 ps at SS, hold +1.8 ps
       at SS and +1.3 ps at FF, port skew 26.6 ps
   * - ``make flat-timing`` (2,812 s)
     - passes: func setup +4.6 / +290.6 ps, hold +3.0 / +1.4 ps at SS / FF;
       shift setup +421.4 / +716.5 ps, hold +3.0 / +1.4 ps; reset paths
       850.2 ps at SS in func (bound 1,000 ps), 807.6 ps in shift (10,000 ps);
       0 unannotated nets
   * - ``make boundary-agreement`` (67 s)
     - passes: 23,028 pin checks at each corner, 0 failures; the same
       reference registers (``mem_wdata[54]_reg`` at SS,
       ``u_head.scratch[21]_reg`` at FF)
   * - ``make reset-sim``, ``make scan-sim``
     - 251,851 checks, 0 failures; 208 chains, 95,930 bits, 0 mismatching
   * - ``make views``, ``make pin-order-check``
     - both levels' views written; the pin order matches ``handoff/pins``
   * - ``make check-widths``, ``make check-line-ends``
     - 0 shapes off their layer's widths, 0 gaps at short edges, both levels
   * - ``make insertion``
     - failed in this run: its script was edited while the FF session read
       it. ``make insertion`` ran again alone with the script of
       ``b4674d1``, which leaves the memories out of the top's registers
       (609 pins, mean 937.8 ps at SS, the mean of the sign-off's port skew
       check); the integration notes give its table
   * - ``make measure`` (3,739 s)
     - failed on the tile's utilization only (53.0% against 52%, the open
       item); SLVT 4.07% and 1.44%, channels 10.368 um, gated flops 99.7%
       and 86.0%, memory enables 0 idle and 0.066% at full load, idle power
       11.1% and partial power 26.4% of full load, IR drop tile 0.264% and
       top 0.954%, sum 1.523% at 1.25 times full load: pass

``signoff run --release`` on the same databases at ``d31753e`` gives SIGNOFF
PASS fei_tile (28 passed; control mutants 18 of 20 by the top's bench alone)
and SIGNOFF PASS fei_top (30 passed).

Flat timing and the top's own sign-off now agree on the ``pcs`` ports: the
worst, ``pcs7_data[159]``, reads +3.0 ps flat and +1.8 ps in the sign-off at
SS. The layout was not changed, so the margins are those of ``2964150``;
no buffer was added on any port.

Excerpt of ``build/flat/reports/boundary_agreement_ff.txt``::

    port                         check  pins  views - flat (ps)  worst flat (views)  at
    gen_data input               hold   4224     -2.6 to   -0.7      22.9 (21.8)  u_tile5/gen_data[463]
    pcs_data output              setup  4224      0.4 to    3.2     487.4 (487.8)  u_tile2/pcs_data[37]
    pcs_data output              hold   4224     -1.9 to    0.0       1.4 (1.3)  u_tile4/pcs_data[498]
    ring_fwd_out_data output     hold     64    -13.7 to    0.3      44.8 (40.8)  u_tile1/ring_fwd_out_data[5]
    scan_out output              hold    200     -0.2 to    0.0       2.5 (2.5)  u_tile7/scan_out[15]
    boundary agreement: core_clk budgets count from u_head.scratch[21]_reg/CLK in both
    boundary agreement: 23028 pin checks compared, 0 failures

CI (``.ci/run`` in a fresh clone with an empty HOME) passes at ``b4674d1``:
11 passed.
