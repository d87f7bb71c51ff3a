r19: hold and setup at the tile edge, the tile's edge stage and the top placed on the corrected views
=====================================================================================================

Timed with the corrected tile views, r18 misses hold at 4,048 tile input pins at FF (worst -19.6 ps) and has 6.4 ps of
setup on ``lane_ld_ready`` into the tiles at SS. This run finds the cause, tries two minimum input budgets in the tile,
adds an edge stage to the tile flow and places the top again on the corrected views.

Cause
-----

The worst misses run from a top input port (``lane_*``, ``mem_*``, ``scan_in``) through one port buffer to a tile
pin. The top's port budgets count from the register nearest the mean arrival, whose clock path shares only
the root with each tile's ``clk``, so the 5% derates act on about 400 ps of clock on each side. Against the tile's own
frame (the tile alone with its SDC), the top's frame costs:

- hold at FF: the top's earliest data reaches a lane or memory pin up to 60.4 ps ahead of the tile's mean, and the
  medians by port group lie between 50 and 60 ps (``lane_ld_ready[0]``: 40.8 ps alone, -19.6 ps at the top, r18);
- setup at SS: about 45 ps on the lane control pins of r18, and 56 ps on this run's global route
  (``lane_ld_ready[3]``: 30.6 ps alone into the clock gates, -25.8 ps at the top).

For the data buses (``lane_st_data``, ``mem_ld_data``) the setup side has 111 ps and more, so the top buffers their
hold. For ``lane_ld_ready`` it has none. Its hold-critical endpoints are the ``lane_ld_valid`` registers and
``ld_stall``, its setup-critical ones the clock-gate enables in ``u_ld_deal``, and the two share the port buffer and the
first gates. Only the tile can pull them apart.

Minimum input budgets in the tile (tried, undone)
--------------------------------------------------

``make tile-final`` at ac313c8 and at 628ed0b, stopped after the tree and after global routing. Both reuse r13's
synthesis and placement, which the minimum budgets do not touch (placement summary identical to r13's).

.. list-table:: The tile after its tree, hold repair at FF with a 15 ps margin
   :header-rows: 1

   * - Minimum input budget
     - Cells
     - Utilization
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Result
   * - 0 (r13)
     - 49,244
     - 64.7%
     - +5.1
     - +8.4
     - routed in r13
   * - -65 ps on the 1,034 lane and memory inputs
     - 51,980
     - 66.7%
     - -18.5
     - -45.3 (TNS -7,606)
     - global route stopped with congestion (GRT-0116)
   * - the same, HB1 to HB4 cells allowed for hold (scratch)
     - 47,223
     - 65.2%
     - -69.3
     - -46.9
     - HB4xp67 takes 130 to 150 ps at SS on the ``mem_ld_data`` paths
   * - -65 ps on the four flow-control inputs
     - 49,269
     - 64.7%
     - -8.1
     - -45.3
     - stopped

- The ``mem_ld_data`` registers sit 52 ps behind the tile's mean at FF, behind their port's clock gate, so -65 ps asked
  for about 130 ps of buffers on each of 1,034 pins.
- With the four flow-control inputs alone, the repair put a buffer on ``lane_ld_ready[3]``'s shared net (``hold4763``,
  after ``_45532_``), which took 8.1 ps of setup into ``u_ld_deal.g_skid[0]``'s gate, and it stopped at -39.7 ps on
  ``lane_ld_valid[1]`` and -45.3 ps on ``error_owed[1]`` (from ``mem_ld_valid``), where the setup of the same registers
  ran out.

The tile's SDC went back to minimum budgets of 0 at 6bf24c8.

Edge stage in the tile
----------------------

``flow/edge_hold.tcl`` (stage ``7_edge``, 378c056) works on the globally routed tile with global-route parasitics:

- ``lane_ld_ready[0..3]`` lose their port buffers (``input2377`` to ``input2380``), which gives the paths into the
  clock gates the buffer's 25 to 36 ps at SS back.
- For each of ``lane_ld_ready[0..3]`` and ``mem_ld_valid``, the hold paths below the port's worst hold plus 25 ps take
  a chain of ``BUFx2_ASAP7_75t_R`` in front of one load pin. The pin is the one nearest the port whose paths keep the
  port's worst setup and 60 ps, on a net whose driver keeps 90 ps, so the chains sit on the hold branches and never on
  a path into a clock gate.
- Only the new cells are legalized, and an incremental global route adds their nets.

A first version worked on the routed tile (the ECO's database with its SPEF) and routed the new nets incrementally.
The detailed router stopped there with DRT-1231 (``u_st_gather.g_lane[1].in_data[100]$_DFF_P_/SE`` has no access point),
and it stops the same way on r13's untouched ``7_route.odb``, so the stage now runs before detailed routing.

.. list-table:: Edge stage on r13's global route (global-route parasitics, flow SDC)
   :header-rows: 1

   * - Input
     - Hold at FF, before
     - after
     - Setup into the clock gates at SS, before
     - after
   * - ``lane_ld_ready[0]``
     - 30.4
     - 56.4
     - 6.9
     - 53.0
   * - ``lane_ld_ready[1]``
     - 26.1
     - 58.4
     - 17.2
     - 49.7
   * - ``lane_ld_ready[2]``
     - 39.4
     - 65.8
     - 3.2
     - 48.8
   * - ``lane_ld_ready[3]``
     - 24.8
     - 59.6
     - 19.2
     - 65.0
   * - ``mem_ld_valid``
     - 21.0
     - 21.0
     - 19.6
     - 19.6

32 cells at 13 pins, the farthest 8.9 um from its load. ``mem_ld_valid`` gains nothing: its hold paths end at
``error_owed[*]`` and ``sts_error``, whose other inputs leave no setup for a chain, so the top buffers it.

Top placed on the corrected views
---------------------------------

``make build/vlsu_top/8_1_global_route.odb TOP_THREADS=8`` at 6bf24c8, with r13's tile and its corrected views, after
two fixes in the top flow (f01050e):

- Placement no longer repairs hold on paths into or out of the tiles. With ideal clocks a tile's arcs count from its
  pin, so its outputs read 44 ps early at FF, and r19's first placement stopped at the resizer's limit (RSZ-0060) with
  7,709 buffers on 4,067 lane outputs. Those paths are repaired on the tree.
- Hold repair on the tree may add buffers up to 40% (``TOP_HOLD_BUFFER_PCT``).

.. list-table:: Top, r13's tile with the corrected views
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Notes
   * - placement
     - 15 min
     - -28.9 (clamp enable into ``mem_st_data``)
     - +9.6
     - 33,730 cells, 3,389 um2; tile paths left out of hold
   * - tree
     - 32 min
     - -23.8 (``acc_width[1]`` to ``desc_total[2]``)
     - +0.4
     - 1,665 endpoints, 1,835 hold buffers, tile inputs included
   * - global route
     - 23 min
     - -25.8 (``lane_ld_ready[27]`` into ``u_tile_6``)
     - -0.4
     - overflow 0

The tree leads each tile's ``clk`` by 243.6 to 246.3 ps at SS and 156.5 to 158.6 ps at FF. The setup miss left at
global route is the case above: ``lane_ld_ready`` into the tiles' clock gates, which the edge stage is for.

.. image:: r19_top_place.png

Tile with the edge stage
------------------------

``make tile-final`` at 378c056 (8 threads), from r13's global route. Detailed routing took 1 h 56 min, 51 minutes of it
beside a CI run, and ended with 0 markers. The ECO swapped 121 cells (setup WNS +30.7 ps in func on the routed SPEF)
and made 2 cells slower for hold. The final tile has 49,817 cells (r13: 49,789), 6,342.4 um2 and 65.2%, hold +6.8 ps
at FF and setup -10.0 ps at SS on the flow SDC, whose ``scan_en`` paths are timed at 943 ps (r13: the same -10.0 ps).
``make check-views`` passes on its new views at SS, TT and FF (worst 0.49 ps).

.. list-table:: The routed tile alone, func SDC, extracted (ps)
   :header-rows: 1

   * - Input
     - Hold at FF, r13
     - r19
     - Setup into the clock gates at SS, r13
     - r19
   * - ``lane_ld_ready[0]``
     - 32.9
     - 70.0
     - 42.6
     - 24.7
   * - ``lane_ld_ready[1]``
     - 35.2
     - 68.8
     - 29.2
     - 22.6
   * - ``lane_ld_ready[2]``
     - 38.8
     - 75.4
     - 51.3
     - 24.0
   * - ``lane_ld_ready[3]``
     - 38.5
     - 75.4
     - 19.0
     - 28.1
   * - ``mem_ld_valid``
     - 14.3
     - 13.8
     - 51.3
     - 51.4

The hold gain held through routing. The setup gain did not: without the port buffer the clock-gate paths no longer fell
under the ECO's 25 ps margin, so their cells kept the L and R flavours, where r13's ECO had put nine of them on SL (lane 2). The
tile's own frame asks for no more than that margin.

We timed the top's global route of this run with the new views (same layout, global-route parasitics):

.. list-table:: Top at global route, tile pins (worst of 8 copies)
   :header-rows: 1

   * - Pins
     - Setup at SS, r13's views
     - new views
     - Hold at FF, r13's views
     - new views
   * - ``lane_ld_ready``
     - -25.8
     - -25.9
     - +6.8
     - +44.2
   * - ``mem_ld_valid``
     - -19.9
     - -20.2
     - +5.3
     - +5.1
   * - ``lane_st_data``
     - +140.7
     - +137.2
     - +7.2
     - +5.7
   * - ``mem_ld_data``
     - +83.9
     - +82.8
     - +7.1
     - +7.6

The two setup misses that are left are the top's cost on paths that the tile's own frame no longer asks it to
shorten. We tried carrying that cost in the tile's maximum input budgets (6c6bc2d: 450 ps on ``lane_ld_ready``, 390 plus
the 56 ps, and 550 ps on ``mem_ld_valid``, 475 plus 72 ps). Run from placement, the tile reached -71.2 ps of setup after
its tree and -78.8 ps (TNS -483.6 ps) after global routing and the edge stage, all on ``mem_ld_valid`` into the load
buffer's clock gates (``u_ld_buffer.g_entry[0].g_part[2].u_cg``): seven L-flavour cells, 214 ps at SS, into a gate
clocked 165 ps ahead of the tile's mean. We stopped it in detailed routing and went back to 378c056's budgets, so the
built tile is the one above. ``lane_ld_ready`` alone at 450 ps was not tried.

.. image:: r19_tile_route.png

Open
----

- ``lane_ld_ready`` at the top needs about 26 ps more setup into the tiles' clock gates and ``mem_ld_valid`` about 20 ps.
  Next to try: ``lane_ld_ready`` alone at a 450 ps budget, and for ``mem_ld_valid`` the clock gates of the load buffer
  clocked later or its enable logic restructured.
- A tile sign-off run on this tile.
- The top again from placement on those views, then routing, ECO, hold stage, final and a whole sign-off run.
- ``mem_ld_valid`` and the data buses take their hold buffers at the top.
- The VSS drop by sign-off's check: tried again on r18 (``signoff run ... --only ir``), 2.83%, still the tool row.
