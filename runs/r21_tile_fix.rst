r21: slew, clock-pin and hold repair on the tile's global route, and the tile rebuilt
====================================================================================

Sign-off's electrical and clocks checks failed on r20's tile (8 pins over the 320 ps slew limit at SS, one clock pin at
60.103 ps against 60 ps at TT), and ``lane_ld_ready``'s hold was 0.8 ps at FF in the tile's frame. This run finds the
causes, adds a stage between the edge stage and detailed routing, keeps the inputs' hold branches out of the ECO's
swaps, and routes the tile again. Beside it, the top ran to global routing on r20's views.

Causes
------

- Slew. The route stage's last ``repair_design`` comes after its hold repair, and its incremental global route and
  legalization leave long ``g_port`` QN and scan-in nets behind: 19 pins over 320 ps on global-route estimates in r20,
  and detailed routing reads those nets up to 10% slower (``_50915_/A``: 393.5 ps estimated, 433.7 ps extracted before
  the ECO, 385.5 ps at sign-off after the ECO's flavour swaps).
- Clock pin. One leaf of ``u_st_link.g_spill[0]``'s gated tree, a BUFx12 at x = 47 um, drives five flops at x = 77 to
  79 um and ``u_st_link.spill_end[4]`` at x = 100 um. Our own reading of the final layout at TT, one corner loaded,
  gives the same 60.103 ps as sign-off, 64.9 ps at SS extracted and 59.1 ps at SS on global-route estimates. A faster
  driver alone does not reach the limit with room (at TT: BUFx12 SL 58.8 ps, BUFx16f L 57.8 ps, BUFx24 L 56.6 ps), since
  most of the slew is the wire's.
- Hold of ``lane_ld_ready``. On r20's routed tile, before the ECO, ``lane_ld_ready[2]`` had 23.5 ps of hold into
  ``lane_ld_valid[2]`` at FF; the ECO's setup swaps put the shared cells of that path on faster flavours and left
  0.8 ps. The edge stage had added no chain there: its 60 ps setup guard let the path take at most one cell.

Tried and dropped: the repair on the routed tile
------------------------------------------------

A first form of the stage worked on r20's routed tile with its SPEF (94 slew buffers, 1 clock buffer, 16 hold cells,
wires of 232 nets removed) and routed incrementally. The detailed router stopped after 1 h 25 min, in its second pass,
with DRT-1231 (``ld_s3_data[139]$_DFF_P_/SE`` has no access point), as r19's routed edge stage had. The stage now runs
on the global route.

The first route with the stage on the global route (b2b8c40: slew rounds and the clock leaf, no hold repair; 12
threads, 1 h 20 min, 0 markers) ended in the ECO: hold -0.4 ps at FF on ``mem_st_data[392]``'s scan input, from
``u_ld_buffer.g_port[3].data[37]``, which the slew repair had made an SDFHx2 and which was already R, so no flavour swap
could close it. The route stage's hold repair had reached +15.0 ps on global-route parasitics, and its last slew repair
brought those QN-to-SI hops back to -9.0 ps. The stage now repairs hold at its end.

Changes
-------

- ``flow/route_fix.tcl``, stage ``7_fix`` after the edge stage (b2b8c40, a0e1529). On global-route parasitics:
  ``repair_design`` at a 25% slew margin with an incremental global route, in rounds until no pin is over 240 ps at SS;
  a new leaf buffer at the centre of the clock sinks over 52 ps at SS (sign-off's 60 ps at TT read 59.1 ps there);
  then hold repair at FF with the route stage's margins, the flow-control inputs left to the edge stage.
- ``flow/eco.tcl``: a cell that the ECO swapped to a faster flavour and that lies on a flow-control input's hold path
  under the edge target (50 ps) goes back to its own flavour, unless setup through it then falls under the ECO's
  25 ps margin.
- ``TILE_EDGE_SETUP_GUARD`` from 60 to 40 ps: the budgets carry the top's derates since 8801b1c.

The top on r20's views, to global route
---------------------------------------

``make build/vlsu_top/8_1_global_route.odb`` at e0243f6 (8 threads), on r20's tile and views, beside this run's tile
work. It shows what the top makes of the r20 interface before the tile changes again.

.. list-table:: Top on r20's views (setup at SS in func, hold at FF)
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - placement, global-route estimates, ideal clocks
     - -26.6 (TNS -3,057.4)
     - +9.6
   * - clock tree, placement estimates
     - -45.2 (TNS -449.1)
     - +1.4
   * - global route, before repair
     - -97.5
     - -28.4
   * - global route, centre tap balanced (+2 stages)
     - -67.9
     - -10.2
   * - global route, repaired
     - -11.2 (TNS -47.8)
     - -5.9 (TNS -24.5)

- Global routing has no overflow (15.46% of the resources used).
- The tiles' ``clk`` pins lead the top's mean register arrival by 244.0 to 246.5 ps at SS (the tile's insertion is
  274.4 ps) and by 156.4 to 158.9 ps at FF (157.2 ps).
- The setup miss is the clamp enable: ``g_strip[3].u_pwr_tile.g_group[3].pass_q`` through a NAND, two BUFx10 and a
  BUFx24 to 85 clamps and ``mem_st_data[2028]``; r18 met this path after its ECO.
- The hold misses are ``lane_ld_ready[4k+2]`` into the tiles (``lane_ld_ready[6]`` into ``u_tile_1``, -5.9 ps): the
  0.8 ps that r20's tile left on ``lane_ld_ready[2]``.
- At r15's global route the same figures were -28.6 ps and +0.4 ps.

The tile
--------

``make tile-final tile-views TILE_THREADS=12`` at a0e1529, from r20's global route (the edge stage again, then the fix
stage): the edge stage put 23 buffers at 13 pins (r20: 17 at 10) and left 18 hold paths with no pin to spare. The fix
stage took the pins over 240 ps at SS from 65 to none in two rounds (29 cells), moved the six far sinks of
``clknet_4_10__leaf_u_st_link.g_spill[0].gclk`` to a new BUFx12 at (81.6, 66.4) um (worst clock-pin slew at SS on
estimates 59.1 to 44.8 ps), and brought hold at FF from -9.0 to +15.0 ps with 33 buffers; setup stayed at -3.6 ps
(``scan_en``). Detailed routing took 1 h 34 min with 0 markers. The ECO swapped 322 cells to SLVT (setup +29.9 ps at
the margin) and 8 slew drivers, and put 16 swapped cells on the inputs' hold branches back (2 kept for setup).

.. list-table:: Routed tiles, measured alone with the flow SDC at 450 and 550 ps, SPEF from the final stage
   :header-rows: 1

   * - Figure
     - r20 (ce3cdff)
     - r21 (a0e1529)
   * - ``lane_ld_ready`` setup into the clock gates, SS
     - +41.0 to +73.5 ps
     - +42.2 to +59.4 ps
   * - ``mem_ld_valid`` setup into the clock gates, SS
     - +32.6 ps
     - +42.4 ps
   * - ``lane_ld_ready`` hold, FF
     - +0.8 to +20.5 ps
     - +18.7 to +47.3 ps
   * - ``mem_ld_valid`` hold, FF
     - +20.3 ps
     - +26.0 ps
   * - whole tile, setup (SS) and hold (FF)
     - +1.0 ps and +0.8 ps
     - +1.5 ps and +10.3 ps
   * - worst clock-pin slew at TT (one corner loaded)
     - 60.103 ps (``u_st_link.spill_end[4]``)
     - 41.2 ps (``u_st_link.spill_end[1]``)
   * - cells, cell area, utilization, SLVT
     - 49,695, 6,330.0 um2, 65.1%, 0.7%
     - 49,764, 6,336.9 um2, 65.1%, 0.6%

The edge stage had freed the tiles' 1,170 taps: it locked every placed cell around its legalization and then set every
locked cell to placed, the taps too, which the floorplan had locked. r20 had no legalization after it; r21's fix stage
has three, and they moved the taps out of their columns. Sign-off's placement check fails on it (below). The edge stage
now places again only what it locked, and the fix stage stops when a tap is not locked (a318073); run on r21's edge
database, it stops at once (``fix: tap PHY_EDGE_ROW_0_Right_0 is PLACED``).

.. image:: r21_tile_route.png
   :width: 800
   :alt: r21's routed tile, supplies hidden

Sign-off on r21
---------------

``signoff run signoff/vlsu_tile.toml -j 8 --record --out build/signoff/vlsu_tile_r21`` (about 25 minutes, beside the
CI pre-check and the next tile route): SIGNOFF FAIL, 25 checks pass and placement fails on its taps item (36 cells
too far from a tap, worst 39.96 um from ``output4240`` at (140.994, 4.05) um, limit 30 um). The run is not recorded:
runs/signoff.csv keeps r13's tile figures.

.. list-table:: Sign-off figures, r21's tile
   :header-rows: 1

   * - Check
     - r21
     - r20 (parts run)
   * - slack: setup at SS, func
     - +8.6 ps (``lane_ld_ready[2]`` to ``sts_idle``)
     - +15.9 ps
   * - slack: hold at FF, func and shift
     - +10.3 ps
     - +1.0 ps
   * - electrical: slew at SS
     - pass, worst 270.8 ps (``_49132_/A``)
     - fail, 8 pins over 320 ps (385.5 ps)
   * - clocks: clock-pin slew at TT
     - pass, 41.175 ps
     - fail, 60.103 ps
   * - ir
     - VDD 0.53%, VSS 0.47% (limit 0.6%)
     -
   * - power
     - 31.71 mW (workload, TT)
     -
   * - drc, lvs, routing, gatesim, mutants, coverage, bench
     - pass
     -

Open
----

- The tile again from the edge stage with the mended edge stage (the taps locked), then its sign-off run.
- The top from its abstract on that tile: placement through the hold stage, final and a whole sign-off run.
