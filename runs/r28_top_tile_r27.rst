r28: the top on the mended RTL and r27's signed-off tile
========================================================

The first top laid out on the RTL at 4d864b4 with views of a routed tile of the same RTL (r27), and the first with
the trunk and trees' upper nets on M5 to M7 (35cd752) on real tile views. It also runs the ECO and hold stages that
free a net the router cannot reach and run again (56faa16), and the flavour stage that sets the last setup misses
against sign-off's own reading of the port budgets (2e42cd1).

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

Hold stage
----------

``make top-final TOP_THREADS=13`` at c68d428, from the ECO's database (46 minutes). On the ECO's extraction, hold
repair found 4 endpoints under its margin and added 4 buffers; the stage again reports "wires of 0 nets removed for
routing" for them. The incremental route read 121 markers after its first iteration (13 minutes) and 0 after its
fourth. On the new route's extraction: setup +0.2 ps at SS and hold +4.2 ps at FF on the flow's constraints, 597,841
um of wire, 335,972 vias.

The first final layout and its sign-off
---------------------------------------

The final stage (fill, extraction, GDS, 9 minutes) read setup +9.9 ps and hold +5.5 ps. A sign-off run of that
layout (``signoff run signoff/vlsu_top.toml -j 8``), stopped once its result was known, read:

- size passes: sign-off counts 13,954 cells of the synthesized netlist, buffers and ties aside, against 18,000. The
  pending row vlsu_top:size therefore failed as a row that nothing fails under, and was removed.
- slack fails: output setup -3.0 ps at SS in func, ``u_tile_1/mem_st_mask[12]`` through its clamp and
  ``output17575`` (BUFx2) to ``mem_st_mask[76]``, and -2.2 ps to ``mem_st_data[686]``; every other item passes.
- ir fails: VSS 3.00% (21.0 mV) at the centre of ``u_tile_6``; see below.

The data arrival (1134.7 ps) is the same in both readings. The difference is the port budgets' reference register,
which the SDC's at_mean_arrival procedure chooses when the SDC is read as the register whose clock arrival lies nearest the mean of
the corners loaded. The flow's stages load SS and FF and read the SDC before the SPEF, and took a register 12.9 ps
later at SS (654.6 ps against 641.7 ps); sign-off loads one corner and reads its SPEF first.

Flavour stage
-------------

A new stage between the hold stage and the final stage (flow/top_flavour.mk, flow/top/eco_flavour.tcl and
eco_flavour_hold.tcl, 2e42cd1) times SS alone with the SPEF read ahead of the SDC, as sign-off does, and gives each
logic cell on a setup path under 5 ps its SLVT twin (same footprint and pins, so the routed wires stay); the clamps
keep the cell that the power intent names. A second session times hold at FF alone and would put a swapped cell
back on a path under 3 ps.

- Before: setup -3.0 ps at SS, the figure that sign-off read.
- 6 output buffers to SLVT (``output17575``, ``output17206``, ``output17135``, ``output16740``, ``output14920``,
  ``output13213``); after: setup +4.6 ps at SS; hold +5.5 ps at FF with none put back.
- The final stage first stopped on DPL-0050 (no SLVT fill), so the fill list takes the SLVT flavour too. Its
  two-corner reading: setup +17.5 ps, hold +5.5 ps.
- Sign-off's lvs then failed gds/cells on 20 SLVT cells away from their places in the GDS: the stream read the
  DEF without the SLVT LEF, so the flipped cells had no size to turn about. The stream reads that LEF now
  (run ``--only lvs``: 7 of 7 items pass).

.. image:: r28_top_final.png
   :width: 800
   :alt: r28's final top, supplies hidden

38,416 cells at the top without taps and fill; 6 of them SLVT (0.016%, ``make check-measure``).

Sign-off
--------

``signoff run signoff/vlsu_top.toml -j 6 --record`` on the final layout of a360f99's stream (88 minutes, beside the
own checks and a CI check): **SIGNOFF OPEN**, 29 checks pass, ir open on its ``tool:`` row, frozen, antenna, faults and
record not applicable.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup, func, SS
     - +4.6 ps at the outputs (``u_tile_1/mem_st_data[174]`` to ``mem_st_data[686]``), +35.6 ps elsewhere (``lane_st_valid[29]`` into ``u_tile_7``)
   * - setup, vecoff and shift, SS
     - +39.4 ps, +0.90 ns
   * - hold, FF
     - +4.3 ps (func, ``mem_ld_data[915]`` into ``u_tile_1``), +4.8 ps (vecoff), +4.0 ps (shift)
   * - port skew on clk, SS
     - 21.3 ps (limit 47.15), 0 of 516 port registers over
   * - clock slew, TT
     - 23.6 ps (limit 60)
   * - size
     - 13,954 cells counted, buffers and ties aside (at most 18,000); 18,937 synthesized
   * - drc
     - 3 of 3 items on 325 sampled windows; 399,327 markers in 20 rules that stock blocks break too
   * - lvs, routing
     - 7 of 7, 6 of 6
   * - power
     - 287.6 mW, each tile at the 32.98 mW of r27
   * - ir
     - VDD 0.59%, VDD_VEC 1.48%, VSS 3.00% (21.0 mV at ``u_tile_6``'s centre, 1002.8, 39.42) against 1.8%
   * - area, wire
     - 3,850.1 um2 of cells, 597,841 um

The drop: the check sets each tile's power on the tile instance, and the grid solver puts that current at the centre
of the tile's pin shapes. Every tile's centre node reads 20.7 to 21.0 mV on VSS, the top's own cells at most 10.6 mV.
signoff/pending holds the ``tool:`` row, as it did for r15 and r17 (VSS 2.83%, VDD_VEC 1.55%). r18 read VSS 0.72%
and VDD_VEC 0.19% under the same version; as we read it, that run counted no power for the tiles, while this one
counts each at the 32.98 mW of r27's run (its power check says so), but we have not shown it. ``make check-ir-spread`` shares each tile's power over the top's V6
cuts onto its pins: VDD 0.59%, VDD_VEC 1.06%, VSS 0.84% (5.85 mV at ``input5462``), each within 1.8%.

runs/signoff.csv holds this run's figures.

Own checks on the final layout
------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-flat`` (r27's and r28's sign-off runs)
     - 0 checks failed. Setup +3.2 ps (func, SS, ``u_tile_1`` into ``mem_st_data[686]``), +39.4 ps (vecoff);
       hold +4.0 ps (func, FF), +4.3 ps (vecoff, FF), +4.0 ps (shift, FF), +6.6 ps (func, SS); the reference
       registers are sign-off's in every session; inside the tiles flat hold is 4.0 ps against the tile's own 3.9 ps
   * - ``make check-scan-top``
     - SCAN PASS, 34 chains, 2,239 shift cycles (34 minutes)
   * - ``make check-isolation``
     - ISOLATION PASS, 2,304 registers and 15 north-edge outputs known in each of 3,000 isolated cycles
   * - ``make check-clamps``
     - PASS, 4,688 clamps, 0 failures
   * - ``make check-xprop`` (final netlists)
     - XPROP PASS at both levels, 300 cycles
   * - ``make check-measure``
     - 0 figures over their limits; SLVT 0.016% of the top's cells
   * - ``make handoff``, ``make check-views-top``
     - hand-off views written, UPF check PASS at both levels; views within 2.5 ps at SS, TT and FF (worst 0.15 ps)
   * - ``make check-ir-spread``
     - every net within 1.8% (above)

The flat, measure and xprop checks read the sign-off run of the same database and SPEF before the stream mend
(the stream wrote only the GDS anew). The tile's ``make check-views`` and ``make check-scan`` were not run again: the
tile is r27's, where both passed.

Open
----

- The static drop stays open on sign-off's ``tool:`` row; the top is not signed off until the check judges the
  tiles' current as the tiles draw it, or the row is otherwise closed.
- The hold stage again reports "wires of 0 nets removed for routing" for its new cells; sign-off's routing and lvs
  pass on the result.
