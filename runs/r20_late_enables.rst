r20: late flow-control inputs into the tile's clock gates, and the tile rebuilt
==============================================================================

Run r19's top, globally routed on the corrected tile views, missed setup by 25.9 ps on ``lane_ld_ready`` and by 20.2
ps on ``mem_ld_valid`` into the tiles at SS. Both end at clock-gate enables inside the tile, where the top's clock
derates cost about 50 ps against the tile's own frame. This run shortens those enables in the RTL, gives the tile the
budgets that carry the derates, and rebuilds the tile.

Cause
-----

In r19's tile, ``lane_ld_ready[2]`` reached ``u_ld_deal.g_skid[3].u_cg`` through seven cells, 288 ps at SS from the pin,
and the gate itself was clocked 135 ps ahead of the tile's mean. ABC times every input from 0, so it had no reason to
keep the late input near the enable: ``taken``, ``~taken``, the stall and the skid term were merged in whatever order
gave the shortest paths from the registers. ``mem_ld_valid`` sat six to seven cells deep in the same way, in front of
the load buffer's entry gates. The tile met its own budgets (390 and 475 ps) at the ECO's 25 ps margin, which left
nothing for the top's derates.

Changes
-------

- RTL (3648648, ce3cdff). The enables of the lane output, skid, port and buffer-entry gates are kit cells that synthesis
  keeps as written: two OAI22 and a NOR3 or an OA21 in ``ld_deal``, one ``vlsu_late_and`` (a kit AND2) for each gate
  in ``ld_buffer``. The late input passes at most two gates. The kit cells drive the clock gates only, and the rest of
  the handshake (``taken``, ``stall_next``, ``lane_valid_next``, ``arrive``) is synthesized from the ports as before.
- Tile SDC (8801b1c). Maximum input budgets of 450 ps on ``lane_ld_ready`` and 550 ps on ``mem_ld_valid``, which
  carry the top's derates.
- Tile flow (5a5a26d, 9ade4ab). The edge stage keeps the two inputs' port buffers, because sign-off's electrical
  check asks for them (below). Hold repair at the tree and at global route leaves those inputs to the edge stage, since
  a repair buffer at the port lies on the enables too. The edge stage brings every hold path of the two inputs to 50 ps
  at FF where the path's setup allows it.
- Top flow (8fd09f3). The hold stage skips its detailed route when it adds or moves no cell.

The first form of the RTL change fed the other handshake logic from the kit cells' outputs too. ABC takes a kit cell's
output as a path start, so that logic was mapped without timing, and three builds of it placed badly:

.. list-table:: The tile from synthesis to global route (8 threads; the last column at 4 threads to global route)
   :header-rows: 1

   * - Build
     - r13 (r19's tile)
     - late AND only
     - kit cells feeding the handshake
     - kit cells on the gates only
   * - Placer's final congestion figure
     - 1.145
     - not kept
     - 1.211 and 1.257
     - 1.192
   * - First global route, wire (um)
     - 465,675
     - not kept
     - 509,678 to 518,580
     - 465,056
   * - Total routing usage after global route
     - 50.8%
     - 49.7%
     - 55.7 to 56.6%
     - 50.7%
   * - Hold endpoints at global route, before repair
     - 418
     - not kept
     - 1,452 to 1,501
     - 336
   * - Global route after repair
     - done
     - done in 6 minutes
     - loop of disabled clock NDRs, stopped after 40 to 60 minutes
     - done in about 5 minutes
   * - ``lane_ld_ready`` into the skid gates, setup at SS
     - 24.0 ps at 390 ps, after the ECO
     - -27.8 ps at 450 ps
     - +5.3 ps at 450 ps (tree)
     - +15.3 ps at 450 ps
   * - ``mem_ld_valid`` into the entry gates
     -
     -
     -
     - +19.3 ps at 550 ps

With the kit cells on the gates only, the placement's wire is back to r13's (283,585 um against 285,715 um by our own
sum, 724 nets over 60 um against 714). The same netlist placed without timing-driven mode was as bad as before, and so
was a density of 0.625, so the weighting is not the cause. Yosys proved both modules equivalent to the first form.

The tile
--------

``make tile-final tile-views`` at ce3cdff, 8 threads, on the fix's global route (placed and globally routed at 4
threads, with the same files). The edge stage added 17 buffers at 10 pins, and 21 hold paths had no pin with setup to
spare. Detailed routing took about 2 h and ended with 0 markers. The ECO swapped 330 cells to faster flavours (setup
+29.4 ps at the margin) and 6 back for hold.

.. list-table:: Routed tiles, measured alone with the flow SDC at 450 and 550 ps, SPEF from the final stage
   :header-rows: 1

   * - Figure
     - r19 (378c056)
     - r20 (ce3cdff)
   * - ``lane_ld_ready`` setup into the clock gates, SS
     - -25.2 to -19.7 ps
     - +41.0 to +73.5 ps
   * - ``mem_ld_valid`` setup into the clock gates, SS
     - -11.4 ps
     - +32.6 ps
   * - ``lane_ld_ready`` hold, FF
     - +64.7 to +71.2 ps
     - +0.8 to +20.5 ps
   * - ``mem_ld_valid`` hold, FF
     - +9.6 ps
     - +20.3 ps
   * - whole tile, setup (SS) and hold (FF)
     - -25.2 ps and +6.8 ps
     - +1.0 ps and +0.8 ps
   * - cells, cell area, utilization, SLVT
     - 49,817, 6,342.4 um2, 65.2%, 0.3%
     - 49,695, 6,330.0 um2, 65.1%, 0.7%
   * - outline
     - 142.7 x 72.6 um
     - 142.67 x 72.63 um

.. image:: r20_tile_route.png
   :width: 800
   :alt: r20's routed tile, supplies hidden

The new views pass ``make check-views VIEWS_DIR=build/vlsu_tile/views/tile`` at SS, TT and FF (worst 0.29 ps against the
2.5 ps tolerance); insertion delay 274.4 ps at SS and 157.2 ps at FF.

``lane_ld_ready``'s hold is lower than r19's because the tree no longer buffers the port. Its hold paths into the
``lane_ld_valid`` registers have about 110 ps of setup, and the edge stage keeps 60 ps of it (``TILE_EDGE_SETUP_GUARD``,
set when the budget did not yet carry the top's derates), so at 32 ps a cell at SS it could add at most one. With the
450 ps budget carrying the derates, a smaller guard would let those paths reach the target.

Sign-off's electrical, slack and clocks checks on this tile (``signoff run signoff/vlsu_tile.toml -j 6 --only
electrical,slack,clocks --out build/signoff/vlsu_tile_r20_parts``, not a sign-off run):

- slack: pass, setup +15.9 ps at SS and hold +1.0 ps at FF in func, +5.42 ns and +1.0 ps in shift;
- electrical: fail on slew at SS, 8 pins over 320 ps in func and shift (worst 385.5 ps at ``_50915_/A``, then 358.1 ps
  at ``_51523_/A``). Port buffers pass. Global routing had left 19 slew violators on long ``g_port`` QN and scan-in
  nets, which r13's tile did not have at that point, and the ECO's swaps near the limit did not reach them;
- clocks: fail on clock-pin slew at TT, 60.103 ps against 60 ps at one of 7,134 flops
  (``u_st_link.spill_end[4]``), in func and shift. The other eight items pass.

Tile sign-off on r19
--------------------

``signoff run signoff/vlsu_tile.toml -j 4`` on r19's tile: SIGNOFF FAIL. 24 checks pass, setup +18.5 ps, hold +6.8 ps,
31.87 mW. Electrical fails on ``port_buffers``: ``lane_ld_ready[0..3]`` meet logic with no buffer, which the edge stage
had removed. Coverage failed as well, but only because the RTL was being edited while that run read it (its kit-cell
models were written before ``vlsu_late_and`` took its kit AND2), so that result does not count. The run was not
recorded.

Flat timing with sign-off's reference
-------------------------------------

``make check-flat`` now takes the top's port budgets from the top's own registers, as sign-off's top run does with the
tiles as macros, and compares the reference with sign-off's (b2212f5). On r18 (``FLAT_TOP_OUT=build/signoff/vlsu_top_r18``)
the reference equals sign-off's in all six sessions, and the figures are the tile edge's real misses against r18's
views:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps), before and after
     - Hold WNS (ps), before and after
   * - func, SS
     - -57.0, -16.5
     - +9.1, -24.7
   * - func, FF
     - +204.7, +221.9
     - -5.3, -19.2
   * - shift, SS
     - +889.8, +889.8
     - +9.1, -25.1
   * - shift, FF
     - +917.7, +917.7
     - -5.0, -18.7

The worst setup path is ``u_tile_4``'s ``mem_st_mask[6]`` register out to ``mem_st_mask[262]``, and the 902 hold
misses at SS are all tile input registers.

Bench and mutants
-----------------

With the kit cells on the gates, one mutant of the top's draw survived: the lane registers' enable stuck open
(``ld_deal.sv``, the NOR3's third input). It loads the old stage-3 beat into ``lane_ld_data`` on the second edge of a
tile reset, while every valid stays low. The bench now checks that a lane's ``lane_ld_data`` changes only when a new
beat enters it and holds while the links are down past the first reset edge, and ``make check-tb-cases`` (in
``make ci``) shows the check failing on that damaged ``ld_deal``:

.. code-block:: text

   ERROR at 192.372 ns (cycle 204): lane 0: lane_ld_data changed from 10b865e8a97e326745a0487931ee4def
   to 0a82c1fbccdd60c09b83f8fdea5c22c4 with the links down since cycle 202

``signoff run ... --only lock,design,bench,coverage,mutants`` at 65199d6: top bench 14 of 14, coverage 99.1% of lines and
96.9% of branches, mutants 30 of 30 and 19 of 20 in control (the survivor is ``ring_sync.sv`` line 80, which
``make check-formal`` proves equivalent); tile bench 13 of 13, 100% and 99.2%, mutants 30 of 30 and 20 of 20.

Not done
--------

- The top has not been built on the r20 tile. Its views are in build/vlsu_tile/views, and ``make top-final`` takes
  them from the placement stage on.
- No whole sign-off run on the r20 tile. The slew misses above fail it as it stands, and so does the one clock pin
  0.1 ps over its limit.
- ``lane_ld_ready``'s hold at the top is expected to miss by about 20 ps at FF on the path into ``lane_ld_valid[2]``
  (0.8 ps in the tile's frame, and r19's top took about 25 ps from it).
