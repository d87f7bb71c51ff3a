r15: the top on r13's tile, routed and signed off
=================================================

``make top-abstract top-final TOP_THREADS=12`` at commit e1d1937, on r13's tile, then the top's whole sign-off run,
``signoff run signoff/vlsu_top.toml -j 6 --record --out build/signoff/vlsu_top``. The stages from floorplan to
placement repeated r14 exactly (37,670 cells, setup -26.5 ps and hold +9.5 ps at placement).

What changed since r14, each from a finding of r14:

- 12 pad stages ahead of each tile's clock gate instead of 13 (dd60bf2): r14's tile ``clk`` pins led the top's
  registers by 258 to 262 ps at SS against the views' 248.4 ps.
- The centre tap is balanced to the column taps (``flow/top/centre_tap.tcl``). The centre's tap stands behind a chain of
  buffers in the centre fence in place of a column's trunk, and its short hops timed faster than the strip's long
  trunk wires: r14's centre tap led the column taps by 22 ps at FF on placement estimates and by 54 ps on the final
  global routes, and the descriptor broadcast from the centre missed hold into slice 3 by 20.9 ps. Buffers go in
  ahead of the tap where the arrival then best meets the column taps' mean at SS and FF together: after the tree, after
  the first global route and after the final one.

Times at 12 threads: floorplan to placement 34 min, clock tree 51 min, global route with repair 29 min, detailed route
1 h 40 min (24 iterations, 0 markers), routed ECO and final stage 10 min. The first two attempts at the route stage
stopped on the estimator (EST-0104) after the centre tap's buffers; e1d1937 is the version that ran through.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Notes
   * - placement, global route
     - -26.5 (TNS -3,616)
     - +9.5
     - as r14
   * - clock tree (placement estimate)
     - -29.2 (TNS -487)
     - +1.6
     - centre tap -37.5 ps at SS and -23.7 ps at FF on the column taps' mean, 2 buffers added; tile ``clk`` 242.2 to
       245.6 ps ahead at SS (target 248); port registers -14.7 to +11.7 ps on the mean at SS, 28 port-skew buffers
   * - shift-mode hold after the tree
     -
     - -84.6 before, +10.0 after
     -
   * - global route, before repair
     - -61.2
     - -17.4
     - centre tap -23.6 ps (SS) and -20.6 ps (FF) on the column taps' mean: 2 more buffers, then -32.0 and +0.4
   * - global route, repaired (final routes)
     - -28.6 (TNS -453)
     - +0.4
     - 0 overflow; centre tap +3.8 ps (SS) and -5.6 ps (FF), nothing added. Worst ``lane_ld_ready[31]`` into ``u_tile_7``
   * - detailed route
     -
     -
     - 0 router markers
   * - routed ECO (extracted, flow SDC)
     -
     - -29.3 before, -20.5 after
     - 181 cells LVT to RVT, none kept back by the 40 ps setup guard
   * - final, extracted (func)
     - -46.1 (TNS -729)
     - -20.5 (TNS -507)
     - tile ``clk`` 213.6 to 260.2 ps ahead at SS, 129.5 to 169.4 ps at FF (views: 248.4 and 147.1)

Sign-off, first final layout
----------------------------

``signoff run signoff/vlsu_top.toml -j 6 --record --out build/signoff/vlsu_top`` on the final layout of stage 9 at
e1d1937. We stopped it after 69 minutes, in drc (102 of 325 windows done) and mutants, since it would not have ended in
the time left, and since its routing check had shown the cause below. It wrote no report and no figures, so
runs/signoff.csv keeps r11's. What it had judged by then:

.. list-table::
   :header-rows: 1

   * - Check
     - r11
     - r15, first final
   * - slack
     - setup -87.1 ps at SS in func and vecoff; hold -14.1 ps at FF in every mode
     - setup -31.2 ps at SS in func (``lane_ld_ready[3]`` into ``u_tile_0``, 25 endpoints, -267.4 ps in all), -11.5 ps in
       vecoff (``acc_width[0]`` to ``desc_total[3]``, 11 endpoints); output setup -5.0 ps (``pass_q`` to
       ``mem_st_mask[385]``, 4 endpoints); hold -20.5 ps at FF in func, vecoff and shift (``desc_line[15]`` to slice 4's
       entry registers; 344 endpoints in func)
   * - electrical
     - ``scan_out[32]`` and ``scan_out[33]`` without a port buffer
     - one slew pin, ``_09499_/A`` 323.7 ps at SS (limit 320 ps); the scan outputs have their buffers
   * - ir
     - VSS 3.15% at ``u_tile_0`` and ``u_tile_7``
     - VSS 2.83% (19.8 mV) at ``u_tile_6``; VDD and VDD_VEC pass
   * - lvs
     - pass
     - fail: 2 M2 slivers of the database are not in the GDS (1004.334 88.983 um and 635.556 103.725 um)
   * - routing
     - pass
     - fail: 40,814 minimum-area markers on M2, 15,233 on M4, 3,149 corner-spacing markers on M4 and more; "no wire has
       a patch"
   * - lock, rebuilt, size, structure, design, crossings, equiv, placement, rtl, parasitics, corners, grid, coverage,
       bench, macros, power, gatesim
     - pass
     - pass
   * - clocks, levels, drc, mutants
     - r11: port skew 58.9 ps open; levels open; drc and mutants pass
     - not judged (run stopped)

- The routed ECO stage (8_3, new since r11) extracted the routed database in place and wrote it. Extraction drops the
  router's patches, as the tile flow already knew (``flow/extract.tcl``), so the final database and GDS lost them.
  96455ba extracts in a session of its own; the final stage was run again on that (next section).
- Setup: the tiles' ``clk`` pins led the registers' mean by 242 to 246 ps at SS after the tree but by 213.6 to 260.2 ps
  once routed, and ``u_tile_0`` leads most. Its inputs meet the tile's clock-gate enables, whose setup at the pin is
  204.8 ps. Open.
- Hold: the centre tap was balanced at global route, where the descriptor broadcast read +0.4 ps; extraction took
  about 20 ps from it. The flavour ECO found nothing it could swap on these paths (the flop is already RVT). A routed
  ECO with hold buffers, or a larger hold margin at global route, is needed. Open.
- VSS: the end columns mended the end tiles (r11 3.15%); the worst is now inside ``u_tile_6``, between its channel
  bumps. Open.

Final layout: 39,956 cells (3,956.3 um2) without taps, fill and decaps, counted on the final database by odb.

Sign-off, second final layout
-----------------------------

``make top-final TOP_THREADS=8`` at 96455ba ran the ECO and final stages again on the same routed database (same 181
flavour swaps, same extracted figures), then ``signoff run signoff/vlsu_top.toml -j 8 --only
routing,lvs,slack,electrical,clocks,ir,levels --out build/signoff/vlsu_top_final2``. A run with ``--only`` is no
sign-off, and drc, mutants and the rest were not run on this layout.

- routing: pass (6 of 6). The router's patches are back.
- lvs: the two missing M2 slivers are gone, so they were patch ends; the check failed only on its stale pending row,
  which is removed.
- slack and electrical: as on the first final layout.
- ir: VSS 2.83% at ``u_tile_6``, as on the first final layout.
- levels: nothing failed under its pending row (r11's tile was the cause, and r15 stands on r13's passing tile), so the
  row is removed.
- clocks: not judged. The clock audit at SS had not ended after 60 minutes in any of the three modes, after 1,000
  STA-1010 warnings (no common period of ``clk`` and ``ring_clk``). The cause is not yet found; r11's audit ended.
- The run's verdict: SIGNOFF FAIL (lvs and levels failed on their stale pending rows only; slack, electrical, ir and
  clocks open).

Own checks
----------

Run on the first final layout, whose netlist the second one shares (the ECO and final stages only kept the wires'
patches):

- ``make check-clamps CLAMP_DB=build/vlsu_top/9_final.odb``: pass, 4,688 clamps, 0 failures.
- ``make check-isolation``: pass, 2,303 registers and 15 north-edge outputs known in each of 3,000 cycles with every
  tile output unknown.
- ``make check-xprop`` on both final netlists from the sign-off runs: pass, every control output known in each of 300
  cycles after reset (tile r13, top r15).
- ``make check-upf``: pass, 0 failures (synthesized netlists).
- ``make check-flat``: 8 checks failed. Setup -60.1 ps at SS in func (``lane_ld_ready[3]`` into
  ``u_tile_0/u_ld_deal.g_out[3].u_cg.u_icg/ENA``), -11.5 ps in vecoff; hold -26.9 ps at FF in func and -26.6 ps in
  shift (``lane_st_data[4022]`` into ``u_tile_7``), -20.5 ps in vecoff. Hold inside each tile is 6.5 ps flat, as in
  the tile's own run. r10 read -199.4 ps and -21.8 ps.
- ``make check-scan-top``: timed out at its 3,300 s limit twice, beside the sign-off runs and flat timing. Both runs
  printed exactly 1,981 shift cycles and nothing after (r10 shifted 2,236 cycles in 32 minutes on a quiet machine), so
  the simulation may stall there rather than only run slowly; we have not yet found which. No verdict: a listed miss.
  Later finding: it does not stall. The same compiled simulation, run again on a quiet machine with each line written
  out, shifted all 2,238 cycles in 2,983 s, and a copy of the check's result logic passed its output. vvp had written
  its log in 4 KiB blocks, and the time-out killed it with the last block unwritten (d47cd3a flushes each line).
- ``make check-measure`` and ``make handoff`` were not run: the first needs a whole sign-off run's report.

Next
----

- A hold margin at global route that covers what extraction takes (about 20 ps on the descriptor broadcast), or a
  routed ECO with hold buffers.
- The tiles' clock lead after routing (213.6 to 260.2 ps at SS): balance the tile clock gates' branches on routed
  parasitics, as the centre tap now is.
- A whole sign-off run of the second final layout, with drc, which took over an hour here.
