r27: the tile's clock leaves moved on the routed tile, and the tile signed off
==============================================================================

r24's tile failed sign-off on port skew alone: ``u_st_gather.skid_valid[0]`` and ``[1]`` hung on a leaf buffer that
the fix stage had added below their old leaf. r26 made the move in the fix stage and its detailed route stood at 5
markers from its 21st to its 32nd iteration. Here the fix stage is r24's again, and a new leaf stage makes the move on
the routed tile (514301e).

The run
-------

``make tile-final tile-views TILE_THREADS=8`` at 514301e, 70 minutes, the last 15 beside the top's first stages.

- Fix stage: run again on r24's global route with r24's script. Its database matches r24's detailed route cell for
  cell (51,261 instances: master, location, orientation, status and every pin's net compared by an OpenDB script), so
  r24's route stands as the route stage's result and is not routed again.
- Leaf stage: the six leaves of the fix stage hang below buffers, and each takes its input from that buffer's input
  net::

      leaf: fix_clock_014100 from clknet_4_0_0_clk_regs to clknet_2_0_0_clk_regs
      leaf: fix_clock_514105 from clknet_4_13_0_u_st_link.g_spill\[0\].gclk to clknet_2_3_0_u_st_link.g_spill\[0\].gclk

  The first route stopped in its first iteration on ``u_st_gather.g_lane[3].in_data[114]$_DFF_P_/SE`` (DRT-1231, no
  access point), a pin of ``scan_en_leaf_127_net``, which no move touched. A second route in the same session kept
  the first one's 273 markers through all 64 iterations, so that try was thrown away. The stage now routes in a new
  session for each try; with the scan-enable net's wires freed too (12 nets in all) the router went from 668
  violations after its first iteration to 0 after its seventh. Wire length 446,412 um (r24: 446,475).
- ECO: 589 cells to SLVT, setup at the ECO's scope +19.6 ps, hold +3.9 ps at FF. Final: 50,091 cells, 6,387.0 um2,
  65.8%, SLVT 1.1%. The final report's setup of -26.7 ps is the flow SDC's ``scan_en`` into
  ``u_st_gather.g_s2[1]``'s clock gate at 943 ps, which sign-off times in shift at 10 ns.
- The worst hold path at FF is now ``u_st_gather.skid_valid[0]`` to ``u_st_gather.g_lane[0].skid_data[124]``, +3.9
  ps: the launch register takes its clock one buffer earlier than in r24.

.. image:: r27_tile_route.png
   :width: 800
   :alt: r27's routed tile, supplies hidden

Sign-off
--------

``signoff run signoff/vlsu_tile.toml -j 4 --record --out build/signoff/vlsu_tile`` (25 min, beside the top's
placement and clock tree at 10 threads)::

    PASS  clocks       10 of 10 items passed, 1262 s
    PASS  slack        30 of 30 items passed, 505 s
    PASS  drc          3 of 3 items passed, 1421 s
    SIGNOFF PASS vlsu_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

runs/signoff.csv holds its figures.

.. list-table:: Sign-off figures, r27's tile
   :header-rows: 1

   * - Figure
     - r27
     - r24
   * - setup at SS, func
     - +34.7 ps
     - +33.6 ps
   * - hold at FF
     - +3.9 ps
     - +8.4 ps
   * - setup in shift at SS
     - +5.42 ns
     - +5.42 ns
   * - clock-pin slew
     - 46.4 ps
     - 46.4 ps
   * - port skew (limit 47.15 ps)
     - 37.3 ps
     - 61.4 ps, fail
   * - clock insertion at SS
     - 278.0 ps
     - 277.5 ps
   * - IR drop
     - 0.57%
     - 0.57%
   * - power (workload, TT)
     - 32.98 mW
     - 32.98 mW
   * - wire length
     - 446,412 um
     - 446,475 um

Own checks on r27
-----------------

- ``make check-scan SCAN_TILE_DB=build/vlsu_tile/8_final.odb``: SCAN PASS, 4 chains, 1,848 shift cycles.
- ``make check-views`` (after ``make build/vlsu_top/tile/vlsu_tile_TT.lib``): pass at SS, TT and FF, worst 1.19 ps at
  SS (``lane_st_data[502]`` fall, tolerance 2.5 ps).

Open
----

- Hold at FF is +3.9 ps inside the tile. ``signoff help closing`` notes hold inside a block reading 4 to 6 ps worse in
  flat timing than alone, so ``check-flat`` on the top's final layout may find this path short.
