Runs
====

One row for each run that decided something. Timing is at SS with 5% derates and 28 ps setup uncertainty, hold at FF,
both on global-route parasitics with ideal clocks until a clock tree exists. Overflow is the global router's total.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - :doc:`r01_synth_first`
     - 49d92d3
     - both
     - synthesis
     -
     -
     -
     -
     -
     - 37,812 tile, 18,280 top
     - 4,832 tile
   * - :doc:`r02_tile_place_depth3`
     - ef4e721
     - tile
     - global route
     - -73.5
     - -1,938
     - -9.8
     - 0
     - not routed
     - 38,292
     - 5,447
   * - :doc:`r03_tile_place_depth2`
     - 00b8160
     - tile
     - global route
     - -3.8
     - -3.8
     - -9.8
     - 0
     - not routed
     - 36,350
     - 5,129
   * - :doc:`r04_top_place_first`
     - 9795627
     - top
     - global route
     - -2,233
     - -867,019
     - +9.3
     - 0
     - not routed
     - 33,395
     - 3,159
   * - :doc:`r05_tile_route_first`
     - 2e90e27
     - tile
     - detailed route, ECO
     - +15.3 (flow's view)
     - 0
     - +10.9
     - 0
     - 0 (router)
     - 48,378
     - 6,231
   * - :doc:`r06_top_place_columns`
     - 2e90e27
     - top
     - global route
     - -136.0
     - -25,225
     - +9.3
     - 0
     - not routed
     - 33,978
     - 3,428
   * - :doc:`r07_tile_signoff_first`
     - 2e90e27
     - tile
     - whole sign-off run
     - +17.1
     - 0
     - +10.9
     - 0
     - 0 judged
     - 48,378
     - 6,231
   * - :doc:`r08_tile_signoff_second`
     - b82d949
     - tile
     - GDS, whole sign-off run
     - +13.8 (sign-off)
     - 0
     - +8.7
     - 0
     - 0 judged
     - 49,753
     - 6,336
   * - :doc:`r09_tile_rebuild`
     - cd0c243
     - tile
     - GDS, whole sign-off run
     - +13.8 (sign-off)
     - 0
     - +8.7
     - 0
     - 0 judged
     - 49,753
     - 6,336
   * - :doc:`r10_top_route_first`
     - cd0c243
     - top
     - GDS, whole sign-off run
     - -171.7 (sign-off)
     -
     - -7.9
     - 0
     - 8,837 judged
     - 37,900 placed
     - 3,973
   * - :doc:`r10_own_checks`
     - 6b369f8, 422dc1c
     - both
     - own checks on the final layouts of r09 and r10
     - -199.4 (flat)
     -
     - -21.8 (flat)
     -
     -
     -
     -
   * - :doc:`r11_top_route`
     - 95a31c9
     - top
     - GDS, whole sign-off run
     - -87.1 (sign-off)
     - -631
     - -14.1
     - 0
     - 0 judged
     - 37,656 placed
     - 4,015
   * - :doc:`r12_tile_route`
     - a3452b2
     - tile
     - GDS, whole sign-off run
     - +15.1 (sign-off)
     - 0
     - +6.5
     - 0
     - 0 judged
     - 49,789
     - 6,340
   * - :doc:`r13_tile_clean`
     - f29bb64
     - tile
     - GDS from an empty build folder, whole sign-off run
     - +15.1 (sign-off)
     - 0
     - +6.5
     - 0
     - 0 judged
     - 49,789
     - 6,340
   * - :doc:`r14_top_place`
     - f159d76
     - top
     - global route (detailed route not finished)
     - -41.7
     - -786.5
     - -20.9
     - 0
     - not routed
     - 37,670 placed
     - 3,669
   * - :doc:`r15_top_route`
     - e1d1937
     - top
     - GDS, whole sign-off run
     - -31.2 (sign-off)
     - -267.4 (sign-off, func)
     - -20.5
     - 0
     - 0 router markers
     - 39,956
     - 3,956
   * - :doc:`r16_top_eco`
     - dea512d
     - top
     - GDS, routed ECO on r15's route, sign-off in parts
     - -5.6 (sign-off)
     - -5.6 (sign-off, func)
     - -6.4
     - 0
     - 0 router markers, drc pass
     - 40,272
     - 3,982
   * - :doc:`r17_top_eco`
     - fa3e3d3
     - top
     - GDS, routed ECO with flavours, sign-off in parts
     - pass (sign-off)
     - 0
     - -1.3
     - 0
     - 0 router markers, drc pass
     - 40,311
     - 3,985
   * - :doc:`r18_top_hold`
     - 674a7c6
     - top
     - GDS, hold stage on r17's ECO route, whole sign-off run
     - pass (sign-off)
     - 0
     - +1.1
     - 0
     - 0 router markers, drc pass
     - 40,680
     - 4,012
   * - :doc:`r19_edge`
     - 6bf24c8
     - top
     - global route, on r13's tile with the corrected views
     - -25.8
     - -494.9
     - -0.4
     - 0
     - not routed
     - 33,730 placed, before the tree
     - 3,389
   * - :doc:`r19_edge`
     - 378c056
     - tile
     - GDS, with the edge stage
     - -10.0 (flow SDC, ``scan_en`` at 943 ps)
     - -16.9
     - +6.8
     - 0
     - 0 router markers
     - 49,817
     - 6,342
   * - :doc:`r20_late_enables`
     - 81fd0d7
     - tile
     - global route with the kit cells feeding the handshake, stopped in a loop of disabled clock NDRs
     - -147.9 before repair, -2.5 after
     - -1,321.8 before repair
     - +15.0 after repair, before the last placement pass
     - 0 at the first pass
     - not routed
     - 49,783 after the tree
     - 6,337
   * - :doc:`r20_late_enables`
     - ce3cdff
     - tile
     - global route, kit cells on the clock gates only (4 threads)
     - -3.6 (``scan_en``)
     - -3.6
     - -9.0
     - 0
     - not routed
     - 49,678
     - 6,329
   * - :doc:`r20_late_enables`
     - ce3cdff
     - tile
     - GDS, with the late enables
     - +1.0 (flow SDC); sign-off's slack +15.9
     - 0.0
     - +0.8; sign-off's +1.0
     - 0
     - 0 router markers
     - 49,695
     - 6,330
   * - :doc:`r21_tile_fix`
     - e0243f6
     - top
     - global route on r20's tile views
     - -11.2 (clamp enable to ``mem_st_data``)
     - -47.8
     - -5.9 (``lane_ld_ready[6]`` into ``u_tile_1``)
     - 0
     - not routed
     -
     -
   * - :doc:`r21_tile_fix`
     - a0e1529
     - tile
     - GDS, fix stage on the global route; taps moved by the fix stage's legalization
     - +1.5 (flow SDC)
     - 0.0
     - +10.3
     - 0
     - 0 router markers
     - 49,764
     - 6,337
   * - :doc:`r22_tile_taps`
     - a318073
     - tile
     - GDS, taps locked through the fix stage; SIGNOFF PASS (setup +10.2, hold +10.6 by sign-off)
     - -5.8 (flow SDC, ``scan_en``)
     - -61.7
     - +10.6
     - 0
     - 0 router markers
     - 49,764
     - 6,337
   * - :doc:`r23_top_r22`
     - 36d759c
     - top
     - global route on r22's tile views
     - +2.7
     - 0.0
     - +3.9
     - 0
     - not routed
     -
     -
   * - :doc:`r23_top_r22`
     - 36d759c
     - top
     - detailed route on r22's tile views
     -
     -
     -
     - 0
     - 0 router markers
     -
     -
   * - :doc:`r23_top_r22`
     - 36d759c
     - top
     - routed ECO, stopped by the router (DRT-0206 on two ``mem_ld_data`` port nets)
     - -16.9 (extracted, before the ECO)
     -
     - -33.9 (extracted, before the ECO)
     - 0
     - 535 router markers when it stopped
     -
     -
   * - :doc:`r24_tile_rtl`
     - 4d864b4
     - tile
     - GDS on the mended RTL; SIGNOFF FAIL, port skew 61.4 ps (limit 47.15) behind a fix-stage leaf buffer
     - -26.5 (flow SDC, ``scan_en``)
     - -168.7
     - +8.4
     - 0
     - 0 router markers
     - 50,091
     - 6,387
   * - :doc:`r25_top_trunk`
     - 35cd752
     - top
     - detailed route on r24's clock-tree views, trunk on M5 to M7; tiles' clk pins within 8.1 ps at FF (r23: 61.1)
     - -32.1 (global route, views without the tile's hold buffers)
     - -287.8
     - -11.9
     - 0
     - 0 router markers
     -
     -
   * - :doc:`r26_tile_leaf`
     - d1c33f1
     - tile
     - detailed route from the fix stage, new clock leaves beside the old ones; stopped in its 32nd iteration with 5 router markers
     -
     -
     - +15.0 (fix stage, global route)
     - 0
     - 5 router markers, stopped
     - 50,092
     - 6,387
   * - :doc:`r27_tile_leaf_eco`
     - 514301e
     - tile
     - sign-off: SIGNOFF PASS; leaf stage on r24's route, 6 clock leaves moved to the net above
     - +34.7 (sign-off)
     - 0
     - +3.9 (sign-off)
     - 0
     - 0 router markers, drc pass
     - 50,091
     - 6,387
   * - :doc:`r28_top_tile_r27`
     - a360f99
     - top
     - sign-off: SIGNOFF OPEN, ir alone open on its tool row (VSS 3.00% at the tiles' centres; check-ir-spread 0.84%); flavour stage after the hold stage, 6 output buffers to SLVT; check-flat passes
     - +4.6 (sign-off)
     - 0
     - +4.0 (sign-off)
     - 0
     - 0 router markers, drc and lvs pass
     - 38,416
     - 3,850
