r10: the project's own checks on the final layouts
===================================================

The last step of ``make signoff``, run on the final tile of r09 and the final top of r10 with the target's own arguments.
We ran each check from a copy of both build folders and both whole sign-off run folders, so that the next top run
could start beside them. The checks are those of commit 6b369f8. check-scan-top first ran out of time. Commit 422dc1c
gave it 3,300 s, and its second run is the one listed.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - ``check-scan``
     - tile 8_final.odb
     - SCAN PASS, 4 chains, 1,848 shift cycles (r09 record)
   * - ``check-scan-top``
     - top 9_final.odb with the tile's 8_final.odb
     - first run: ERROR, vvp timed out after 1,200 s, about 1,400 of 2,236 cycles shifted. Second run: SCAN PASS, 34
       chains (32 through the tiles), 2,236 shift cycles, simulated in 1,893 s
   * - ``check-xprop``
     - both final netlists
     - XPROP PASS, tile and top: every control output known in each of 300 cycles after reset
   * - ``check-isolation``
     - top 9_final.odb
     - ISOLATION PASS: 2,301 registers and 15 north-edge outputs known in each of 3,000 isolated cycles, every tile
       output unknown
   * - ``check-clamps``
     - top 9_final.odb
     - FAIL, 9 failures: 7 lane outputs reach hold buffers outside the lane band, the clamp of ``u_tile_3``'s
       ``mem_st_mask[6]`` was sized to AND2x4, so that tile counts 585 clamps
   * - ``check-upf``
     - both synthesized netlists (the target's inputs)
     - PASS at both levels, 4,688 clamps named by 40 strategies
   * - ``handoff``
     - both final databases, SPEF and GDS
     - every view written. Its UPF check of the final netlists passes the tile and fails the top with 37 failures: 29
       clamps swapped to the L flavour, the AND2x4 clamp, and the 7 lane hold buffers, which no strategy isolates
   * - ``check-flat``
     - both sign-off runs' netlists and SPEF
     - FAIL, 9 checks: setup -199.4 ps in func and -171.7 ps in vecoff at SS, hold -21.8 ps (func), -7.0 ps (vecoff),
       -98.8 ps and -72.4 ps (shift, SS and FF); across the tile edge, setup -73.8 ps from ``lane_ld_ready[24]`` to a
       clock gate enable in ``u_tile_6`` and hold -21.8 ps from ``lane_st_data[983]`` into ``u_tile_1``
   * - ``check-measure``
     - the same
     - PASS, 0 figures over their limits. SLVT 0.37% (tile), 0% (top); utilization 65.1% (tile), 7.0% (top, 5.8% of
       the strip); clock insertion at SS 660 ps at the top's registers and 687 ps at the tiles', at FF 424 and 422 ps;
       clock-path slew at most 134 ps at SS
   * - bad inputs
     - ``check-clamps-cases``, ``check-sim-cases``, ``check-flat-cases``
     - every case refused with the message that names its fault (2 clamp, 9 simulation, 10 flat cases)

Causes and what we changed:

- The clamps and the lane buffers are flow faults. Repair sized one clamp and swapped 29 to the L flavour while they
  were free of dont_touch, and hold repair put 7 buffers on lane outputs outside the lane band, on VDD. Commits 398960c
  and 8f03830 send every clamp back to the kit cell that the RTL names and put every buffer on a lane path into the
  lane band on VDD_VEC. Run r11 carries both.
- The flat setup misses are the top's own. The worst is the path from ``scan_in[33]``, whose budget counted from
  ``clk`` into the ring's registers, and the next are from ``acc_valid`` to the access counters. Flat timing reads both
  about 27 ps worse than the top's own run, because the tiles' registers sit 26.9 ps later than the top's at SS. Both
  paths are changed in 398960c.
- The shift hold misses are the removal on ``ring_rst_n`` and hold from ``scan_in[33]``, which the flow did not repair
  (see r10). 398960c adds a hold repair on the shift mode's constraints.
- The misses across the tile edge are budget faults between the levels. The tile's lane inputs take the whole 380 ps
  of the top's budget, and the top's port buffer and wire come on top of it. They need a tighter input budget in the
  tile's constraints and a tile pass, and stay open.

Not checked here: ``check-upf`` read the synthesized netlists only, as the target passes none other. The final
netlists were checked by the hand-off step above.
