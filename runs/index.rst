Runs
====

One row per run that decided something. Slack is setup at SS with estimated
parasitics after placement, hold with ideal clocks; overflow and DRC are
given once the design is routed.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-r4
     - fei_tile
     - synthesis
     -
     -
     -
     -
     -
     - 9,379
     - Rule count from the first synthesis
   * - synth-r2
     - fei_tile
     - synthesis
     -
     -
     -
     -
     -
     - 8,640
     - Rule count from the first synthesis
   * - place-64x160
     - fei_tile
     - placement, stopped
     -
     -
     -
     -
     -
     - 10,848
     - Tile outline and placed timing
   * - place-87x218
     - fei_tile
     - placement
     - +35.7
     - 0
     - +18.9
     -
     -
     - 7,914
     - Tile outline and placed timing
   * - place-82x205
     - fei_tile
     - placement
     - +32.9
     - 0
     - +18.9
     -
     -
     - 7,917
     - Tile outline and placed timing
   * - top-place-1
     - fei_top
     - placement
     - -137.5
     - -795.9
     - -4.3
     -
     -
     - 2,152
     - Top placement
   * - top-place-2
     - fei_top
     - placement
     - -16.2
     - -25.1
     - +2.2
     -
     -
     - 2,153
     - Top placement
   * - route-1
     - fei_tile
     - GDS
     - +7.1
     -
     - -5.6 (sign-off, FF)
     - 0
     - 0
     - 9,127
     - Tile through clock tree, routing and GDS
   * - route-2
     - fei_tile
     - GDS, after ECO
     - +5.2 (extracted)
     - 0
     - +1.1 (extracted, FF)
     - 0
     - 0
     - 8,816
     - Tile to GDS at RTL freeze
   * - top-place-3
     - fei_top
     - placement
     - +77.2
     - 0
     - -3.6
     -
     -
     - 2,190
     - Top placement and clock tree
   * - top-cts-4
     - fei_top
     - clock tree
     - -33.8
     - -34.1
     - -6.2 (FF)
     -
     -
     -
     - Top placement and clock tree
   * - top-route-1
     - fei_top
     - GDS, four router iterations, no ECO
     - -81.0 (extracted)
     - -105,592
     - -63.4 (extracted, FF)
     - 0
     - 2,501
     -
     - Top to GDS, first pass
   * - route-3
     - fei_tile
     - GDS at the frozen outline, after ECO
     - +2.6 (extracted)
     - 0
     - +4.7 (extracted, FF)
     - 0
     - 0
     - 8,792
     - Tile to GDS at the frozen outline
   * - top-route-2
     - fei_top
     - GDS, 12 router iterations, ECO routed again whole
     - -42.9 (extracted)
     - -77
     - +2.4 (extracted, FF)
     - 0
     - 12
     -
     - Top to GDS, second pass
   * - clean-1
     - fei_tile
     - ECO stopped (GRT-0232, incremental global route)
     - -7.6 (extracted, before ECO)
     - -26.9
     - -9.5 (extracted, FF)
     - 0
     - 0
     -
     - make signoff from a clean checkout, and the views fix
   * - clean-2
     - fei_tile
     - GDS, ECO routed again whole (``make signoff``)
     - -19.1 (extracted)
     - -119.9
     - +2.7 (extracted, FF)
     - 0
     - 0
     - 8,813
     - make signoff from a clean checkout, and the views fix
   * - clean-2
     - fei_top
     - route stage stopped at global route
     - -28.3 (global route)
     - -5,177
     - -4.8 (global route, FF)
     - 0
     -
     -
     - make signoff from a clean checkout, and the views fix
   * - clean-3
     - fei_top
     - route stage stopped at global route
     - +3.0 (global route)
     - 0
     - -13.1 (global route, FF)
     - 0
     -
     -
     - make signoff from a clean checkout, and the views fix
   * - probe-views
     - fei_top
     - GDS on the earlier tile with corrected views, six threads
     - -36.8 (extracted)
     - -14,871
     - -0.9 (extracted, FF)
     - 0
     - 0
     -
     - make signoff from a clean checkout, and the views fix
   * - clean-4
     - fei_tile
     - GDS, signed off OPEN (slack, clocks, electrical)
     - -18.9 (sign-off)
     - -97
     - +2.2 (sign-off, FF)
     - 0
     - 0
     - 8,813 (with taps)
     - make signoff from a clean checkout, and the views fix
   * - clean-4
     - fei_top
     - GDS, sign-off FAIL (slack, clocks, electrical, ir)
     - -34.8 (sign-off)
     - -12,610
     - -33.2 (sign-off, SS)
     - 0
     - 0
     - 148,654 (with taps and tiles)
     - make signoff from a clean checkout, and the views fix
   * - probe-trunk
     - fei_top
     - route, on the second attempt's tile, six threads
     - -3.0 (extracted)
     - -3
     - -45.0 (extracted, FF)
     - 0
     - 0
     -
     - make signoff from a clean checkout, and the views fix
   * - clean-5
     - fei_top
     - stopped in the ECO (hold repair at its buffer limit, incremental global route not converging)
     - -54.0 (route, extracted)
     - -114
     - -43.8 (route, extracted, FF)
     - 0
     - 0
     -
     - make signoff from a clean checkout, and the views fix
   * - closure-2d9e323
     - fei_tile
     - final
     - +5.9
     - 0.0
     - +2.1
     - 0
     - 0
     - 8,967
     - Closure build
   * - closure-2d9e323
     - fei_top
     - final
     - +28.1
     - 0.0
     - +1.5
     - 0
     - 131
     -
     - Closure build
   * - closure-b11523a
     - fei_tile
     - final (ECO rerun)
     - +7.9
     - 0.0
     - +1.7
     - 0
     - 0
     - 8,967
     - Closure build
   * - closure-b11523a
     - fei_top
     - ECO
     - +10.3
     - 0.0
     - -1.1
     - 0
     - 0
     -
     - Closure build
   * - signoff-99d5cd2
     - fei_tile
     - final, sign-off PASS
     - +14.5
     - 0.0
     - +2.2
     - 0
     - 0
     - 8,889
     - Sign-off build at 99d5cd2
   * - signoff-99d5cd2
     - fei_top
     - final (vt stage)
     - +47.8
     - 0.0
     - +2.7
     - 0
     - 0
     -
     - Sign-off build at 99d5cd2
   * - views-99d5cd2
     - fei_top
     - final, timed on the tile's corrected views
     - -16.4
     -
     - -1.1
     - 0
     - 0
     -
     - The tile's timing views against flat timing
   * - release-9a2b601
     - fei_tile
     - final, sign-off PASS (also with ``--release``)
     - +14.5
     - 0.0
     - +2.2
     - 0
     - 0
     - 8,889
     - Release build at 9a2b601
   * - release-9a2b601
     - fei_top
     - final, sign-off PASS (also with ``--release``)
     - +35.1
     - 0.0
     - +0.1
     - 0
     - 0
     - 2,209
     - Release build at 9a2b601
   * - release-9a2b601
     - both, flat
     - final, ``make flat-timing``
     - +14.8
     - 0.0
     - -6.2
     - 0
     - 0
     -
     - Release build at 9a2b601
   * - cts-attempts-18b4e32
     - fei_tile
     - tree stage, three attempts at utilization (no dummy loads; delay cells for hold; ``BUFx12`` trunks)
     - +4.0, -2.0, +10.1
     - 0.0, -12.7, 0.0
     - +7.7, +2.3, +8.0
     -
     -
     - 8,883, 8,869, 8,893 with taps (release build: 8,905)
     - Tile utilization: three attempts
   * - minarcs-e674fd5
     - fei_top
     - final on the min-delay views, sign-off FAIL on hold alone
     - +18.1
     - 0.0
     - -2.5
     - 0
     - 0
     - 2,712
     - Min-delay arcs in the timing views
   * - minarcs-e674fd5
     - both, flat
     - final, ``make flat-timing``
     - +14.8
     - 0.0
     - -2.5
     - 0
     - 0
     -
     - Min-delay arcs in the timing views
   * - build-f780225
     - fei_tile
     - final, sign-off PASS (the release build's tile)
     - +14.5
     - 0.0
     - +2.2
     - 0
     - 0
     - 8,889
     - Min-delay arcs in the timing views
   * - build-f780225
     - fei_top
     - final, sign-off PASS
     - +18.8
     - 0.0
     - +0.5
     - 0
     - 0
     - 2,713
     - Min-delay arcs in the timing views
   * - build-f780225
     - both, flat
     - final, ``make flat-timing``, passes
     - +14.8
     - 0.0
     - +0.5
     - 0
     - 0
     -
     - Min-delay arcs in the timing views
   * - clean-f22bae5
     - fei_tile
     - final, sign-off PASS, from a clean checkout
     - +14.5
     - 0.0
     - +2.2
     - 0
     - 0
     - 8,889
     - Clean build at f22bae5
   * - clean-f22bae5
     - fei_top
     - final, sign-off PASS, from a clean checkout
     - +18.8
     - 0.0
     - +0.5
     - 0
     - 0
     - 2,713
     - Clean build at f22bae5
   * - clean-f22bae5
     - both, flat
     - final, ``make flat-timing``, passes
     - +14.8
     - 0.0
     - +0.5
     - 0
     - 0
     -
     - Clean build at f22bae5
   * - build-0617e58
     - fei_tile
     - final, sign-off PASS, empty build folder
     - +14.5
     - 0.0
     - +2.2
     - 0
     - 0
     - 8,889
     - Core reset fix of the ring head
   * - build-0617e58
     - fei_top
     - final, sign-off PASS, empty build folder
     - +14.9
     - 0.0
     - +3.7
     - 0
     - 0
     - 2,697
     - Core reset fix of the ring head
   * - build-0617e58
     - both, flat
     - final, ``make flat-timing`` passes setup and hold at SS and FF
     - +14.8
     - 0.0
     - +2.2
     - 0
     - 0
     -
     - Core reset fix of the ring head
   * - build-2964150
     - fei_tile
     - final, sign-off PASS, empty build folder, M3 pads stretched and guarded
     - +4.6
     - 0.0
     - +3.9
     - 0
     - 0
     - 8,892
     - Clock pin width and gaps at short edges
   * - build-2964150
     - fei_top
     - final, sign-off PASS, empty build folder
     - +8.5
     - 0.0
     - +1.3
     - 0
     - 0
     - 2,519
     - Clock pin width and gaps at short edges
   * - build-2964150
     - both, flat
     - final, ``make flat-timing`` fails hold at SS (294 paths into the ``pcs`` ports)
     - +4.6
     - 0.0
     - -7.5
     - 0
     - 0
     -
     - Clock pin width and gaps at short edges
   * - check-d31753e
     - fei_tile
     - layout of build-2964150, sign-off PASS, release PASS
     - +4.6
     - 0.0
     - +3.9
     - 0
     - 0
     - 8,892
     - Flat timing at the tiles' edges
   * - check-d31753e
     - fei_top
     - layout of build-2964150, sign-off PASS, release PASS
     - +8.5
     - 0.0
     - +1.3
     - 0
     - 0
     - 2,519
     - Flat timing at the tiles' edges
   * - check-d31753e
     - both, flat
     - layout of build-2964150, ``make flat-timing`` passes with the nets across the tiles' edges joined and the sign-off's reference register; ``make boundary-agreement`` passes
     - +4.6
     - 0.0
     - +1.4
     - 0
     - 0
     -
     - Flat timing at the tiles' edges
