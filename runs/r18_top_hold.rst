r18: hold stage on the extracted ECO route, and the top's first whole sign-off run
==================================================================================

``make top-final TOP_THREADS=8`` at 674a7c6, on r17's ECO database (every stamp up to the ECO is unchanged). Time: 1 h 31 min
for the new hold stage (extraction, repair, 60 minutes of incremental detailed route, a second extraction), 5 minutes for
the final stage.

Hold stage
----------

r17's sign-off missed hold by 1.3 ps at FF (19 endpoints into ``u_tile_2``) and 0.8 ps in shift. Its ECO buffers had been
placed against a 3 ps margin on estimated wires for their new nets. The new stage, ``flow/top/eco_hold.tcl``, reads the
ECO's database, extracts it in a session of its own, and buffers hold against a 4 ps margin with every net but the new
ones extracted. Only the new cells are legalized, and only their nets are routed again.

.. list-table:: Hold stage (flow constraints read after the SPEF; hold over both corners)
   :header-rows: 1

   * - Step
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Notes
   * - r17's ECO route, extracted
     - +1.2
     - -0.7
     - 8 endpoints below 0, 374 below 4 ps
   * - repair, new nets unextracted
     - +1.2
     - +1.6
     - 369 cells added
   * - route, extracted
     - +1.4
     - +2.0
     - 0 router markers, reached in the 27th iteration (the last were M5 spacing markers)

A first try with an 8 ps margin found 1,598 endpoints to mend and was stopped, since r17's misses were a picosecond or two.

The final layout has 40,680 placed cells without taps, fill and decaps (r17: 40,311), 4,011.7 um2 by sign-off's count.

Sign-off
--------

``signoff run signoff/vlsu_top.toml -j 8 --record --out build/signoff/vlsu_top_r18``, the top's first whole run.

The verdict is SIGNOFF OPEN: 29 checks pass, and the one open item is the VSS drop, held as a tool row (below). The run
took 74 minutes at ``-j 8``, drc and the clock audit in parallel with the rest.

.. list-table::
   :header-rows: 1

   * - Item
     - r17 (parts)
     - r18 (whole run)
   * - setup, SS
     - pass in every mode
     - +3.4 ps (func), +11.6 ps (vecoff), +889.8 ps (shift)
   * - hold
     - -1.3 ps at FF in func (19 endpoints), -0.8 ps in shift
     - +1.1 ps at FF in func, +1.7 ps in shift, +4.2 ps in vecoff; +11.5 ps and more at SS
   * - electrical
     - pass
     - pass
   * - clocks
     - not run (r16: pass)
     - pass: port skew on clk 30.2 ps at SS in func (limit 47.2), clock slew 26.8 ps at TT, insertion 660 ps at SS
   * - ir
     - VSS 2.83%
     - VSS 2.83% (19.8 mV at ``u_tile_7``), open as a tool row; VDD 0.68%, VDD_VEC 1.55%
   * - lvs, routing
     - pass
     - pass
   * - drc
     - pass (325 of 1,625 windows)
     - pass (325 of 1,625 windows; 382,463 markers in the 19 rules that stock blocks break too)
   * - function, equivalence, crossings, mutants, coverage, gate simulation
     - not run
     - pass

The run wrote its 24 figures to runs/signoff.csv with ``--record``. Slack is timed by the tiles' views, which the
section on the views below shows to be lenient.

Own checks on r18
-----------------

- ``make check-clamps CLAMP_DB=build/vlsu_top/9_final.odb``: pass, 4,688 clamps, 0 failures.
- ``make check-isolation ISOLATION_DB=build/vlsu_top/9_final.odb``: pass, 2,303 registers and 15 north-edge outputs
  known in each of 3,000 cycles with every tile output unknown.
- ``make check-xprop`` on the final netlists of the sign-off runs (tile r13, top r18): pass, 300 cycles.
- ``make check-scan-top SCAN_TOP_DB=build/vlsu_top/9_final.odb``: SCAN PASS, 34 chains, 2,238 shift cycles in 2,939 s.
- ``make check-ir-spread IR_TOP_OUT=build/signoff/vlsu_top_r18``: pass, VDD 0.68%, VDD_VEC 1.02%, VSS 0.84%.
- ``make check-flat FLAT_TOP_OUT=build/signoff/vlsu_top_r18``: 6 checks failed, as on r17. Setup -57.0 ps at SS in func
  (``lane_ld_ready[27]`` into ``u_tile_6``'s clock-gate enable), hold -5.3 ps at FF in func and -5.0 ps in shift
  (``lane_ld_ready[28]`` into ``u_tile_7``). Both are explained below.
- ``make check-measure FLAT_TOP_OUT=build/signoff/vlsu_top_r18``: 0 figures over their limits. Clock-path slew at most
  135.1 ps at SS (the kit's limit is 320 ps), SLVT 0.3% in the tile and 0% at the top. The tiles' registers are clocked
  55.1 ps later than the top's at SS in func, and 16.2 ps at FF.
- ``make handoff``: 31 files in build/handoff, and the hand-off UPF check passes at both levels (4,688 clamps named by
  the strategies). Its tile views come from the corrected ``abstract_lib.tcl`` (insertion 272.9 ps at SS), its top views
  from ``flow/handoff/top_lib.tcl``, which still sets the derates aside as the old tile views did.
- ``make check-upf`` was not run again: the synthesized netlists are r16's, on which it passed.

Drop with the tiles' power spread over their pins
-------------------------------------------------

Sign-off's drop check reads VSS at 2.83% on every run since r15, at the centre of a tile, and VDD_VEC at 1.54%. We
looked at how it treats a hardened tile. It puts the tile's current at the centre of each of the tile's pin shapes, so
each tile's 45.5 mA enters the top's grid at the 13 points where its M6 VSS stripes (0.16 um wide) cross the tile's
centre line, and runs along those stripes to the nearest M7 strap. Probes of ours on r17's layout, with the same
sources, loads and resistances:

.. list-table::
   :header-rows: 1

   * - Probe on r17's layout
     - VSS drop
   * - as sign-off solves it
     - 19.8 mV (2.83%)
   * - M6 at no resistance
     - 5.1 mV
   * - M8 at no resistance
     - 11.0 mV
   * - M9 at no resistance
     - 11.4 mV
   * - vias at no resistance
     - 17.5 mV
   * - VSS M9 straps added in each channel, with M8 bridges under them
     - 19.7 mV (2.81%)
   * - and the VDD_VEC M9 straps under each channel bump made VSS
     - 19.5 mV (2.79%)
   * - each tile's power shared by the top's 338 V6 cuts onto its pins
     - 5.6 mV (0.80%), VDD_VEC 7.1 mV (1.02%)

Three quarters of the figure lies in a few microns of the tile's own pin stripes, and more VSS metal over the tile row
barely moves it. The tile draws its current over the whole length of those stripes, so ``signoff/pending`` holds the item
as a tool row, and ``make check-ir-spread`` stands in. It reads sign-off's power report, its feed points and the
tile's own sign-off power, takes sheet and cut resistances from the platform's ``setRC.tcl`` at each layer's minimum
width (M8, M9 and Pad take M7's), and shares each tile's power equally over the V6 cuts onto its M6 pins. On r17 it read
VDD 0.68% (sign-off: 0.68%), VDD_VEC 1.01% and VSS 0.84%. ``make check-ir-spread-cases`` shows it failing on VSS fed at the
west end's bump alone (309%) and on a missing power report.

The tile's timing views
-----------------------

r17's record put check-flat's setup miss (-55.7 ps at the tiles' clock-gate enables) down to views that read those
enables too kindly. That was wrong. The flat session times port budgets from the mean arrival over every register, the
tiles' included, which is a tile register at 761.5 ps at SS. Sign-off's is a top register at 706.2 ps. The 55.3 ps
between them is the miss.

Hold is another matter. The flat session's reference is 14 ps later at FF, which makes its input paths easier, and yet
it missed hold by 4.8 ps where sign-off passed. We measured the tile alone, with the tile's SDC, against its FF view, at
every input:

- write_timing_model sets the 5% derates aside. On ``lane_ld_ready[0]``, whose register sits behind 169 ps of clock
  delay buffers inside the tile, that is 12.1 ps of hold.
- The view session takes the clk port's slew as 0 ps, while the top's ICGx1 gate drives each tile's clk at 57 to 59 ps at
  FF. That adds 9.9 ps through the tile's first clock buffer.
- Over the 1,080 inputs with a hold arc, the FF view asks for 7 to 22 ps less hold than the tile's netlist (median
  16.3 ps), and its setup checks are up to 42.5 ps kind at SS.

A corrected ``flow/top/abstract_lib.tcl`` is committed with this record. It sets the clk slew from the ICGx1's tables at
the clk net's load (SS 116.9 ps, TT 73.6 ps, FF 51.7 ps rising), and after write_timing_model it measures every input's
setup and hold again with the derates, at input slews of 0 to 160 ps, and writes them into the view as tables over the
pin's slew. Against the tile alone its input checks are within 0.75 ps for hold at FF and 1.8 ps for setup at SS.
``make check-views`` now holds every view to that: it measures each input's setup and hold in the routed tile alone at
four data slews, with the derates and the clk slew, and compares them with the view's tables at each corner within
2.5 ps. The new views pass at SS, TT and FF (worst 0.58 ps). An old TT view, left in the build folder, failed it by
46.7 ps (setup) and 34.7 ps (hold), and ``make check-views-cases`` shows it failing on five bad inputs. It measures the
way the view writer does, so it checks the tables and not the method; the method rests on the comparison above.
We timed the top in func with these views, as sign-off builds its sessions, on sign-off's layout and SPEF of each run:

.. list-table:: Top timed with the corrected views (func)
   :header-rows: 1

   * - Layout
     - Hold at FF, tile inputs
     - Hold at SS, tile inputs
     - Setup at SS, through the tiles' clk
   * - r17
     - 4,128 pins below 0, worst -19.3 ps
     - 1,257 pins, worst -26.7 ps
     - -15.1 ps
   * - r18
     - 4,048 pins, worst -19.6 ps (``u_tile_7/lane_ld_ready[0]``)
     - 725 pins, worst -23.5 ps
     - -18.4 ps (``u_tile_4``)

The setup misses are on paths that the tiles launch: the clk slew at SS (about 130 ps from the top's gate) makes the
tiles' outputs later than the old views said. The views' clock-to-output arcs still hold one table, the
maximum-parasitic arrival, so hold on paths that a tile launches reads 4 to 9 ps kind at FF even with the new views.

Open, and next
--------------

- The top again from placement on the corrected views, so that placement, the tree and every repair see the tiles'
  real checks. ``make top-place TOP_THREADS=8`` at 7ed7f59, the start of r19, stopped in the placement stage's hold
  repair with RSZ-0060: 4,067 endpoints below the 10 ps margin, 7,709 buffers at the resizer's limit. The tiles' own
  insertion at SS is 24.5 ps longer in the new views (8.7 ps at FF), so their registers capture that much later against
  the top's. ``TOP_CLOCK_PAD_STAGES`` (12) and ``TOP_TILE_INSERTION_PS`` (248 ps) were set against the old views, and
  the tiles' clocks must be balanced again on the new ones before any hold repair.
- Balance alone will not do it. On r18 with the new views, the 4,048 hold misses at FF spread as 4 below -15 ps, 630
  from -15 to -10, 1,490 from -10 to -5 and 1,924 above. Setup into the tiles has 6.4 ps to spare at SS
  (``u_tile_6/lane_ld_ready[3]``), so clocking the tiles earlier buys at most about 4 ps of hold at FF. The rest needs
  hold margin on the tile's own input paths (its SDC's minimum input budgets, then a tile run), or some thousands of
  buffers at the top in the lane band and the strip.
- The cause is in the budgets. The tile meets hold at its inputs against its own mean clock arrival (``budget`` sets
  every minimum input delay to 0 there), while the top launches them from its own registers, which run 16.2 ps ahead
  of the tiles' at FF and 55.1 ps at SS (check-measure on r18). The two trees scale differently with the corner, so no
  stage count aligns them at both. A negative minimum input budget in the tile's SDC, about the FF lead plus a margin,
  would put that hold into the tile once rather than at each of its 8,600 pins at the top.
- Minimum and maximum views, read apart, for the tiles' clock-to-output arcs.
- VSS drop by sign-off's check, held as a tool row with ``make check-ir-spread`` standing in (passed later under
  signoff 1.6d, below).

Drop check under signoff 1.6d
-----------------------------

``signoff run signoff/vlsu_top.toml --only ir -j 2`` on r18's final layout, under signoff 1.6d (not a sign-off run):
pass, 3 of 3 items, 1,044 s.

.. list-table::
   :header-rows: 1

   * - Supply
     - Drop (limit 1.8%)
     - Worst point
   * - VDD
     - 0.68% (4.77 mV)
     - ``clkbuf_0_clk_tap_3_net_regs``
   * - VDD_VEC
     - 0.19% (1.32 mV)
     - ``input1266``
   * - VSS
     - 0.72% (5.02 mV)
     - ``clk_trunk_centre_12``

The tool row ``vlsu_top:ir`` is removed from ``signoff/pending``.

