Reset and scan shift simulations
================================

Two simulations cover what the sign-off bench does not see. The reset
simulation runs ``fei_top`` from the RTL in four states through power-on, a
core reset in traffic and a core reset with every port disabled. The scan
shift simulation traces every chain of a gate-level netlist and shifts a random
pattern through all of them at once. Both run on Icarus Verilog 13 in one
thread and write under ``SIM_BUILD`` (default ``build/sim``).

.. list-table::
   :header-rows: 1

   * - Command
     - Run time
     - Peak memory
     - Result on the current design
   * - ``make reset-sim``
     - 33 to 36 s (12 s compile)
     - 0.14 GB
     - 251,841 checks, 0 failures
   * - ``make scan-sim SIM_LEVELS=fei_tile``
     - 138 to 151 s (7 s compile)
     - 1.0 GB
     - 24 chains, lengths 378 to 379, 0 mismatching bits
   * - ``make scan-sim SIM_LEVELS=fei_top``
     - about 35 min (96 s compile)
     - 7.6 GB
     - 200 chains through the eight tiles and the top's own flops, lengths
       100 to 380, 0 mismatching bits (first top pass)

Either script exits with 1 on a failed check, a compile or simulator error, a
time-out, a missing tool or input, or a run that ends before its last line.

Reset simulation
----------------

``scripts/reset_sim.sh [RTL_FOLDER]`` compiles ``tb/reset_sim_tb.sv`` with
every file of the RTL folder (``rtl`` unless given), the project's memory model
and the kit's sequential models, which hold the synchronizer flops and the
clock gate that the RTL instantiates. Nothing is initialised, so every flop,
latch and memory word starts at X. ``core_clk`` runs at 1 ns and ``ring_clk``
at 10 ns, 3.3 ns out of phase. ``scan_en`` and ``test_mode`` are held at 0,
so ``scan_out`` is not checked.

The run covers both cases of finding R4 (Monreale-FEI design review, First
review):

1. Power-on. Both resets are asserted from time 0, ``ring_rst_n`` is released
   at 99.8 ns and ``core_rst_n`` at 103.2 ns. The head's ``ID`` is read and
   every port carries frames for 40 cycles.
2. Core reset in traffic. ``core_rst_n`` falls for 60 ns between clock edges
   while all eight ports carry frames, then traffic runs for 40 more cycles.
   The head's ``ID`` and every tile's ``CTRL`` are read with the frames held
   open.
3. Core reset with every port disabled. ``PORT_EN`` of all eight tiles is
   cleared through the ring while each port has a frame open. Each port must
   keep ``gen_ready`` high until the frame's terminate arrives, then drop it
   and stop, and ``STATUS`` must read 0x4. A core reset is applied while the
   ports are disabled. After it every port must be enabled again (Monreale-FEI
   interface, Port enable and reset), so ``gen_ready`` must rise, frames must
   pass, and ``CTRL`` must read 0x1.

.. list-table:: Checks
   :header-rows: 1

   * - Check
     - When
   * - ``gen{k}_ready`` and ``pcs{k}_valid`` are 0 or 1
     - every core cycle from the release of the power-on reset
   * - ``pcs{k}_data`` has no X or Z bit
     - every core cycle in which ``pcs{k}_valid`` is 1
   * - ``ring_in_ready``, ``ring_out_valid`` and ``ring_out_sop`` are 0 or 1,
       and ``ring_out_data`` is known while valid
     - every ring cycle from the same release
   * - ``pcs{k}_valid`` is 1 exactly 10 cycles after an accepted word, and
       ``pcs{k}_data`` equals that word, with idles before the first start
       after a reset and after the terminate that closes a disable
     - every core cycle in which ``core_rst_n`` is high
   * - ``gen{k}_ready``, ``pcs{k}_valid`` and ``ring_in_ready`` are 0
     - from 16 core cycles after a core reset asserts until its release
   * - ``ring_in_ready`` is 0
     - 50 ps after ``core_rst_n`` falls
   * - ``gen_ready`` of every port is 1
     - within 16 core cycles of each release
   * - the response acknowledges the node and returns the request's op,
       address and data
     - every ring access

The outputs are checked from 0 cycles after the release, and every one of them
was already known at that point. The run prints::

    reset-sim: power-on: gen_ready is 11111111 12 cycles after release
    reset-sim: reset in traffic: gen_ready is 11111111 12 cycles after release
    reset-sim: disable: gen_ready is 00000000 4 cycles after the frames resumed
    reset-sim: reset while disabled: gen_ready is 11111111 12 cycles after release
    reset-sim: 861 words compared at the pcs ports
    reset-sim: 251841 checks, 0 failures

Two copies of the RTL were run through the same script as bad inputs. With the
reset of ``drain`` removed from ``fei_port_ctrl``, the X in that register
reaches ``gen_ready`` as soon as the reset chain releases each tile::

    reset-sim: FAIL at 108.0 ns: gen0_ready is x
    reset-sim: FAIL at 109.0 ns: gen0_ready is x
    reset-sim: FAIL at 109.0 ns: gen1_ready is x
    reset-sim: power-on: gen_ready is xxxxxxxx 64 cycles after release
    reset-sim: 0 words compared at the pcs ports
    reset-sim: 255426 checks, 151697 failures

With the reset of ``gen_ready`` itself removed, the register settles to 1
instead of X, and the reset-state check catches it in the power-on reset::

    reset-sim: FAIL at 16.0 ns: gen0_ready is 1 in reset
    reset-sim: power-on: gen_ready is 11111111 0 cycles after release
    reset-sim: 251053 checks, 1484 failures

Both runs exited with 1.

Scan shift simulation
---------------------

``scripts/scan_shift.py LEVEL`` reads the level's final netlist and takes the
direction of every cell pin from the kit's Verilog models. The kit ships RVT
models only, in five files: the sequential file holds ``SDFHx1``,
``ICGx1`` and the other flops, the INVBUF file the buffers and inverters, and
the SIMPLE, AO and OA files the logic cells. The LVT and SLVT flavours in the
netlists are simulated through generated wrappers of the RVT models.

Each chain is traced from ``scan_in[i]`` through buffers and inverters to the
next ``SI`` pin, and from that flop's ``QN`` onwards. At the top a tile
instance is crossed by the tile's own chain of the same index. The trace fails
when a bit reaches no scan input or output, or more than one, when it ends on
another index of ``scan_out``, when a flop lies on two chains or on none, and
when the chains are fewer than the port width. It also follows each scan flop's
``SE`` and clock back to the ports. ``SE`` must come from ``scan_en`` without
inversion, and the clock must come from a clock port through buffers, pairs of
inverters and clock gates whose own ``SE`` is ``scan_en``. This holds for every
flop of the tile, so the shift ignores the functional reset and the reset pins
are held released.

The generated testbench sets ``scan_en`` to 1 (and ``test_mode`` to 1 at the
top), runs both clocks at 10 ns and holds every other input at 0. Each chain
gets its own random pattern of twice the longest chain plus 64 bits, and each
``scan_out`` bit is compared with its pattern delayed by the chain length and
inverted when the chain holds an odd number of inversions.

Note that the cells are simulated without delays. The clock tree then reaches
each flop after a different number of delta cycles, and in the first run 8 of
the 24 tile chains came out one stage short because a flop behind more clock
buffers took its neighbour's new value in the same edge. Every flop is
therefore bound to a wrapper that adds 10 ps from clock to ``QN``. The
netlist's connections are not changed, and hold in shift mode is left to the
timing sign-off.

.. list-table:: Tile chains (``build/fei_tile/final.v``)
   :header-rows: 1

   * - Chains
     - Flops
     - Output
   * - 0 to 8
     - 378
     - as shifted in
   * - 9 to 23
     - 379
     - inverted

The tile has 9,087 scan flops on ``core_clk`` behind 144 clock gates. A chain's
output is inverted exactly when its length is odd, since every flop inverts. The run shifts 822 cycles and compares
10,641 bits::

    scan-sim fei_tile: 9087 scan flops, clocks core_clk through 144 clock gates opened by scan_en
    scan-sim fei_tile: compile 7 s, 1034 MB peak, Icarus Verilog version 13.0 (stable) (v13_0)
    scan-sim fei_tile: 822 shift cycles in 129 s, 444 MB peak
    scan-sim fei_tile: 24 chains, lengths 378..379, 0 mismatching bits

The top's path needs ``build/fei_top/final.v``, with ``build/fei_tile/final.v``
as the model of ``fei_tile`` and ``tb/models/fakeram_256x64.v`` for the
memories. It was run on a stand-in, the top's early-layout netlist with eight
short chains of its own added on both clocks. It traced 200 chains of 3 to
379 flops and found 0 mismatching bits in 91,652, in 23 minutes with 7.6 GB
at compile and 3.5 GB in simulation. The real netlist is expected to take
about as long.

Three bad inputs were run. In a copy of the tile netlist with the ``SI`` pin of
the 101st flop of chain 5 reconnected to the ``QN`` of the 101st flop of
chain 6, the trace stops::

    scan-sim fei_tile: trace error: chain 5: _07370_ reaches nothing after 100 flops
    scan-sim fei_tile: trace error: chain 6: _08737_ reaches \datapath.s1_type_code[22]_reg, \datapath.u_decoder.rec_type_code_q[0][14]_reg after 101 flops
    scan-sim fei_tile: 2 trace errors

In a copy with the 201st flop of chain 5 swapped for ``SDFLx1``, which has the
same pins but takes the falling edge, the trace passes and the simulation
fails::

    scan-sim fei_tile: chain 5 (378 flops): 212 bits differ
    scan-sim fei_tile: 24 chains, lengths 378..379, 212 mismatching bits

Without the top's netlist the top run fails with ``cannot run,
build/fei_top/final.v is missing``. All three exited with 1.

Not checked
-----------

* ``scan_out`` in the reset simulation, since ``scan_en`` is held at 0 there.
* A ring reset on its own, and resets asserted during a ring access.
* Capture cycles (``scan_en`` at 0 between shifts) and the functional reset
  during shift.
* The top's real chains, until its final netlist exists.
