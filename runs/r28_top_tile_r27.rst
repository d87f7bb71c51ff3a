r28: the top on the mended RTL and r27's signed-off tile
========================================================

The first top laid out on the RTL at 4d864b4 with views of a routed tile of the same RTL (r27), and the first with
the trunk and trees' upper nets on M5 to M7 (35cd752) on real tile views. It also runs the ECO and hold stages that
free a net the router cannot reach and run again (56faa16).

The run
-------

``make top-final TOP_THREADS=10`` at 56faa16 from synthesis up to global route (the synthesized netlist of 4d864b4
was kept, as its inputs had not changed), then ``make top-final TOP_THREADS=13`` from detailed routing on, once the
tile's sign-off run and the CI check had ended. Beside it: r27's sign-off run (25 min), the tile's own checks and a
CI check of 05c04ce.

- Synthesis: 18,937 cells, 4,688 clamps, 2,304 flops, 33 clock gates.
- Placement: 33,621 cells, 3,378 um2 without taps; setup -35.8 ps at SS on global-route estimates before the tree.
- Tree: 43 trunk nets under the double-spacing rule, centre tap +2 stages; the tiles' clk pins at 414.4 to 417.2 ps
  at SS (placement estimates), 241.5 to 244.2 ps ahead of the mean of the top's registers (target 273 ps).
- Global route: 0 overflow (15.6% of the capacity used). Setup -14.1 ps at SS, hold +8.5 ps at FF after repair. The
  worst setup paths run from ``g_strip[4].u_pwr_tile.g_group[3].pass_q`` through a BUFx10 with 134 loads (145 ps
  slew) into the clamps of ``mem_st_data[2538..2551]`` and ``mem_st_mask[317..319]``.
- Detailed routing: 65 minutes at 13 threads, 0 markers, 597,825 um, 335,973 vias (r25: 598,916 um).

.. image:: r28_top_route.png
   :width: 800
   :alt: r28's routed top before the ECO, supplies hidden

ECO on the extracted route
--------------------------

The ECO stage's extraction of the routed top gives, before any edit, setup -0.2 ps at SS (func) and hold +0.4 ps on
the flow's own constraints. Its per-tile reading (worst slack into and out of each tile, SS for setup, FF for hold):

.. list-table::
   :header-rows: 1

   * - Tile
     - setup in (ps)
     - setup out (ps)
     - hold in (ps)
   * - u_tile_0
     - 42.6
     - 13.4
     - 6.6
   * - u_tile_1
     - 45.0
     - -0.2
     - 4.0
   * - u_tile_2
     - 42.7
     - 5.2
     - 6.1
   * - u_tile_3
     - 42.0
     - 5.8
     - 4.9
   * - u_tile_4
     - 39.0
     - 19.2
     - 9.1
   * - u_tile_5
     - 38.5
     - 3.7
     - 9.9
   * - u_tile_6
     - 35.9
     - 11.7
     - 11.1
   * - u_tile_7
     - 32.7
     - 20.3
     - 14.2

No tile takes clock stages. With the 17,696 port nets held, hold repair added 3 cells; after the edits setup was +3.5
ps and hold +3.2 ps on estimates for the new nets. The stage reports "wires of 0 nets removed for routing" for those
3 cells, as r25's ECO did for 9: the nets of the new buffers had no wires left when the stage looked for them. Whether
the resizer or the incremental global router had taken them off is not known; the routing and LVS checks of sign-off
are the judge of the result. The incremental detailed route went from 206 markers after its first iteration (M2
spacing 161, M1 spacing 27) to 0 after its seventh; r23's DRT-0206 on port nets did not recur, and no pin needed
its net freed. After the ECO the top holds 38,412 cells, 3,850 um2 without taps and tiles (OpenDB count of
8_eco.odb in the way that the placement stage counts).

On the ECO's own extraction of that route: setup -0.0 ps at SS (func), out of ``u_tile_1`` into ``mem_st_mask[76]``
(next ``mem_st_data[686]`` at +0.7 ps), and hold +3.2 ps on the flow's constraints. The flavour passes found 2
endpoints under their 2 ps margin and no cell that they may swap, and no hold endpoint under 3 ps.

Open
----

When this record was written, the hold stage was running and the final stage, the GDS, the top's sign-off run and the
own checks on its final layout (scan, clamps, isolation, flat timing, IR spread, hand-off, views) had not run. The
run stops at the eight-hour limit of a run on this machine; the next one resumes from the ECO's database where the
build folder is kept.

- Setup out of the tiles into the memory outputs is at 0.0 ps on the flow's extraction (``mem_st_mask[76]`` from
  ``u_tile_1``); sign-off's own extraction may read it either side of zero.
- Hold into ``u_tile_1`` is the tightest tile input at 4.0 ps (FF) before the ECO, with r27's tile hold at +3.9 ps
  inside the tile, so flat timing (``check-flat``) is where both show together.
