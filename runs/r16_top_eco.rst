r16: routed ECO on r15's route
==============================

``make top-final TOP_THREADS=8`` at dea512d. Floorplan to detailed route are r15's (the stamps of the tree and route
stages were refreshed by hand after 6a61c38, which changed a comment in ``flow/top/centre_tap.tcl`` only), so the ECO
and final stages ran on r15's routed database. Time: 71 minutes for the ECO stage (extraction, edits, 55 minutes of
incremental detailed route in 4 iterations), 5 minutes for the final stage.

Cause
-----

r15's sign-off read setup -31.2 ps into ``u_tile_0`` and hold -20.5 ps from the centre into slice 4. On r15's
extracted wires the picture was this:

- The column taps spread over 46 ps at SS (503 to 549 ps) and 40 ps at FF. The spread comes from the trunk: the hops
  from the column branch buffers to each pad chain take 45 to 65 ps at SS, and ``clk_trunk_east_67`` comes 20 ps after
  ``clk_trunk_east_45``. The pad chains themselves are even (16.7 ps a stage at SS, 10.2 at FF).
- Each tile's ``clk`` hangs on its column's trunk net beside the pad chain, so the tiles spread with their columns:
  213.6 to 260.2 ps ahead of the registers' mean at SS, against 242 to 246 after the tree.
- Setup and hold into a tile fall on different pins. ``lane_ld_ready`` meets the tile's clock-gate enables (setup
  204.8 ps at the pin) and ``lane_st_data`` meets flops directly (hold 99.9 ps at the pin). The early tiles missed
  setup on the first, the late ones hold on the second.

.. list-table:: Into and out of each tile on r15's extracted route (func, flow constraints read after the SPEF)
   :header-rows: 1

   * - Tile
     - Setup in (ps)
     - Setup out (ps)
     - Hold in (ps)
     - Stages added in r16
   * - 0
     - -30.7
     - +78.0
     - +29.6
     - 3
   * - 1
     - -10.5
     - +46.9
     - +9.6
     - 1
   * - 2
     - -22.2
     - +68.8
     - +22.1
     - 2
   * - 3
     - -23.1
     - +64.4
     - +23.3
     - 3
   * - 4
     - -2.3
     - +21.0
     - +2.5
     - 0
   * - 5
     - -22.2
     - +50.8
     - +22.1
     - 2
   * - 6
     - +3.5
     - +22.4
     - -2.3
     - 0
   * - 7
     - +12.2
     - +15.7
     - -13.4
     - 0

Fix
---

The ECO stage (``flow/top/eco.tcl``) now edits the routed database:

- Clock buffers between each tile's tap and its clock gate: the stage count that best balances setup into and out of
  the tile, as long as hold into the tile stays above -8 ps. The tap's input net keeps its extracted wires.
- The centre tap balanced on the extracted wires (-11.7 ps at SS and -20.7 ps at FF on the column taps' mean): one
  more stage.
- Hold buffers by ``repair_timing -hold`` on the extracted wires, 3 ps margin: 283 endpoints, 304 buffers.
- New cells legalized with every other cell locked, the wires of the 294 touched nets removed, incremental global and
  detailed route: 0 markers.

r16's final layout has 40,272 cells (3,981.6 um2) without taps, fill and decaps.

Results
-------

Sign-off: ``signoff run signoff/vlsu_top.toml --only routing,lvs,slack,electrical,clocks,ir,levels -j 4 --out
build/signoff/vlsu_top_r16``, and drc in a run of its own (``--only drc -j 7 --out build/signoff/vlsu_top_r16_drc``).

.. list-table::
   :header-rows: 1

   * - Item
     - r15 (sign-off)
     - r16 (sign-off)
   * - setup, func SS
     - -31.2 ps, 25 endpoints (into ``u_tile_0``)
     - -5.6 ps, 1 endpoint (``lane_ld_ready[19]`` into ``u_tile_4``)
   * - setup, vecoff SS
     - -11.5 ps
     - pass
   * - output setup, func SS
     - -5.0 ps
     - -1.9 ps, 3 endpoints (``pass_q`` to ``mem_st_mask[385]``)
   * - hold, FF (func, vecoff, shift)
     - -20.5 ps, 344 endpoints in func
     - -6.4 ps, 37 endpoints in func (``desc_total[5]`` into slice 4)
   * - hold, func SS
     - pass
     - -0.9 ps, 1 endpoint (``mem_ld_valid[3]`` into ``u_tile_3``, which took 3 stages)
   * - electrical
     - 1 slew pin, 323.7 ps
     - the same pin
   * - lvs, routing
     - pass (second final layout)
     - pass
   * - ir
     - VSS 2.83% at ``u_tile_6``
     - VSS 2.83% at ``u_tile_6`` (19.8 mV), VDD and VDD_VEC pass
   * - clocks
     - not judged (the audit passed 60 minutes)
     - pass: port skew 44.7 ps (limit 47.2), clock slew 26.8 ps at TT, clock skew 77.3 ps; the audit took 2 h 17 min
       beside the other runs, under the new patience of 3
   * - drc
     - not judged
     - pass, 325 of 1,625 windows (49 minutes at ``-j 7``); 382,604 markers in the 19 rules that stock blocks break too

The flow's own final report read setup -17.0 ps and hold -6.4 ps: its SDC is read before the SPEF, so its port
budgets count from a mean taken without the wires (the stage's own figures read the SDC again after the SPEF, and
agreed with sign-off within 0.5 ps).

Own checks on r16: ``check-clamps`` pass (4,688 clamps), ``check-upf`` pass, ``check-xprop`` pass (top netlist of
the sign-off run above, 300 cycles).

What was left and why: ``u_tile_4`` took no stage because one stage would have put its hold at -8.0 ps, on the floor;
the hold miss from the centre into slice 4 and the one into ``u_tile_3`` at SS appeared only on the routed wires, after
the hold buffers had been placed on estimates for the new nets. r17 follows.
