Closure build
=============

``make signoff NUM_THREADS=8`` ran from a clean checkout at commit
``2d9e323``. The tile's stages repeated the figures of the previous build
exactly (57,254 cells after routing, setup -0.2 ps and hold -3.4 ps
extracted, ECO +5.9 ps and +2.1 ps), so the stage scripts repeat at a fixed
thread count.

Results at 2d9e323
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Tile
     - Top
   * - sign-off verdict
     - FAIL: port skew 55.7 ps at SS, shift hold -33.0 ps at FF
     - FAIL: routing, drc, lvs (131 router violations), VSS drop 2.324%
   * - setup at SS, hold at FF
     - +5.9 ps, func hold met
     - +28.1 ps, +1.5 ps
   * - router violations after the ECO
     - 0
     - 131 after 12 iterations
   * - reset and scan shift simulations, pin order, views
     - pass
     - pass

The tile's port skew: ``counters.write_data[0..7]_reg`` on one ring leaf
arrived 55.7 ps before the mean at SS, and ``pcs_valid_reg``, behind two of
the tree stage's delay buffers, 54.0 ps after it. The ECO stage now takes
such buffers off late port registers and puts one before early ones on the
extracted wires (``flow/fei_tile/eco_clock.tcl``)::

    eco clock: 1281 port registers from -55.7 to +52.6 ps of the mean before
    eco clock: 1 delay buffers taken off, 1 added; port registers from -45.9 to +38.4 ps of the mean after

The tile's shift hold: in ``shift`` the generator inputs had a minimum input
delay of 0, against 40 ps in ``func``, over the same wires from the same top
registers. The shift budget now keeps the 40 ps (specification, Timing
budgets).

The top's router violations all lay in the gap east of the second memory
column, where the ring read data multiplexers meet the memory pins, and were
still falling by a fifth to a third an iteration when the bound of 12
stopped the router. The bound is now 30.

Flat timing read hold -43.8 ps at FF into the tiles' generator input
registers, against +1.5 ps in the top's sign-off. Linked flat, the tiles'
registers moved the mean that the top's SDC counts its budgets from by about
120 ps. With the top's own register as the reference (commit ``f8f64a9``):

.. list-table::
   :header-rows: 1

   * - Flat timing
     - Before
     - After
   * - hold at FF
     - -43.8 ps, 4,294 endpoints
     - +1.5 ps
   * - setup at SS
     - -2.8 ps, 1 endpoint
     - -10.0 ps, 13 endpoints (``scan_in`` to ``SI`` of tile 7 in func)

Tile rebuilt at b11523a
-----------------------

The tile was rebuilt from the route stage of that build with the ECO clock
step, and ``signoff run signoff/fei_tile.toml --record`` gave SIGNOFF PASS
(setup +7.9 ps at SS, hold +1.7 ps, every check passing).

Top on the rebuilt tile
-----------------------

The top was built again from its netlist on the rebuilt tile's views with
the router bound of 30. Its route stage ended with 0 router violations
(setup -5.1 ps and hold -19.3 ps extracted), and its ECO with 0 router
violations, setup +10.3 ps at SS, hold -1.1 ps at FF on one endpoint and
11 slew violations. A sign-off run of routing, lvs, slack, clocks,
electrical and ir was started on it; its result is not in this record.

Not run
-------

No whole ``make signoff`` ran at one commit after these fixes. The top's
VSS drop, the flat setup on the scan input paths and the tile's utilization
stay open in ``signoff/pending``.
