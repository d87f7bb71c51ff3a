r17: routed ECO with flavours on the extracted ECO route
========================================================

``make top-final TOP_THREADS=8`` at fa3e3d3, on r15's routed database again (the stamps up to the
detailed route are unchanged). Time: 2 h 16 min for the ECO stage (extraction, edits, 60 minutes of incremental
detailed route in 4 iterations, a second extraction and the flavour passes, whose timing updates took about 5 minutes a pass), 5 minutes
for the final stage.

Changes from r16
----------------

r16's sign-off left setup -5.6 ps into ``u_tile_4``, output setup -1.9 ps, hold -6.4 ps from the centre into slice 4 at
FF and -0.9 ps into ``u_tile_3`` at SS, and one slew pin. Each was a few picoseconds, and the hold misses appeared only on
the routed wires, after the hold buffers had been placed. So:

- The tile stages' hold floor is -10 ps instead of -8. ``u_tile_4`` then takes one stage, and ``u_tile_2`` a third.
- After the ECO route the database goes to a session of its own for extraction, and on those wires:
  - a cell on a setup path under 2 ps, or driving a slew miss, goes from RVT to its LVT twin while hold through it keeps
    10 ps;
  - a cell on a hold path under 3 ps (either corner) goes from LVT to RVT while setup through it keeps 40 ps.
- The twins share footprint and pins, so no wire changes after the route.

.. list-table:: ECO stage (flow constraints read after the SPEF; hold over both corners)
   :header-rows: 1

   * - Step
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Notes
   * - r15's route, extracted
     - -30.7
     - -29.3
     -
   * - edits, new nets unextracted
     - -3.3
     - +3.0
     - stages 3 1 3 3 1 2 0 0 at ``u_tile_0`` to ``u_tile_7``, 1 at the centre tap; 320 hold endpoints, 341 buffers
   * - ECO route, extracted
     - -3.0
     - -6.3
     - 355 cells added, 332 nets rerouted, 0 router markers
   * - flavours
     - +1.2
     - -0.7
     - 5 cells RVT to LVT; 408 LVT to RVT, 1 kept back by the setup guard

The final layout has 40,311 cells (3,984.8 um2) without taps, fill and decaps.

Sign-off
--------

``signoff run signoff/vlsu_top.toml --only routing,lvs,slack,electrical,ir,levels -j 5 --out
build/signoff/vlsu_top_r17`` and ``--only drc -j 6 --out build/signoff/vlsu_top_r17_drc``. Runs with ``--only`` are no
sign-off. Clocks were judged on r16 only (see below), since the audit took 2 h 17 min there.

.. list-table::
   :header-rows: 1

   * - Item
     - r15
     - r16
     - r17
   * - setup, SS
     - -31.2 ps (func), -11.5 ps (vecoff)
     - -5.6 ps (func, into ``u_tile_4``)
     - pass in every mode
   * - output setup, SS
     - -5.0 ps
     - -1.9 ps
     - pass
   * - hold
     - -20.5 ps at FF, 344 endpoints in func
     - -6.4 ps at FF (37 endpoints in func), -0.9 ps at SS
     - -1.3 ps at FF in func (``lane_st_data[1288]`` into ``u_tile_2``, 19 endpoints), -0.8 ps in shift (10)
   * - electrical
     - 1 slew pin, 323.7 ps
     - the same pin
     - pass (its driver ``place20392`` is LVT now)
   * - clocks
     - not judged (audit past 60 minutes)
     - pass: port skew 44.7 ps (limit 47.2), clock slew 26.8 ps at TT
     - not run
   * - ir (VSS)
     - 2.83%
     - 2.83%
     - 2.83% (19.8 mV) at ``u_tile_6``; VDD and VDD_VEC pass
   * - lvs, routing
     - pass
     - pass
     - pass
   * - drc
     - not judged
     - pass (325 of 1,625 windows)
     - pass (325 of 1,625 windows, 47 minutes at ``-j 6``)

- Hold: ``u_tile_2``'s third stage left its ``lane_st_data`` inputs at -8.5 ps before the buffers. The buffers were
  placed with a 3 ps margin on estimates for the new nets, and once routed the last of them were a picosecond short,
  where the flavour pass had nothing left to swap (117 endpoints under 3 ps, none with a twin that kept the guards).
- ``pending/*`` failed under electrical because nothing fails there any more: that row is removed, as is the clocks row
  after r16's pass.

Own checks on r17
-----------------

- ``make check-clamps CLAMP_DB=build/vlsu_top/9_final.odb``: pass, 4,688 clamps, 0 failures.
- ``make check-isolation ISOLATION_DB=build/vlsu_top/9_final.odb``: pass, 2,303 registers and 15 north-edge outputs
  known in each of 3,000 cycles with every tile output unknown.
- ``make check-xprop`` on the final netlists of the sign-off runs (tile r13, top r17): pass, 300 cycles.
- ``make check-flat FLAT_TOP_OUT=build/signoff/vlsu_top_r17``: 6 checks failed. Setup -55.7 ps at SS in func
  (``lane_ld_ready[27]`` into ``u_tile_6/u_ld_deal.g_out[3].u_cg.u_icg/ENA``), hold -4.8 ps at FF in func and -5.1 ps in
  shift (``lane_ld_ready[28]`` into ``u_tile_7``'s ``lane_ld_valid[0]``). Every path that fails crosses into a tile.
  The sign-off check, which times the tiles by their views, passes setup on these same paths, so the views read the
  clock-gate enables about 56 ps more kindly than the tile's own netlist with its derates does. This is a weakness of the
  views, listed here; sign-off judges by the views as the limits say.
- ``make check-upf``: pass on r16 (the synthesized netlists, which r17 shares).
- ``make check-scan-top SCAN_TOP_DB=build/vlsu_top/9_final.odb``: SCAN PASS, 34 chains, 2,238 shift cycles in 2,940 s
  beside the sign-off runs, under the new 6,000 s limit.

Open, and next
--------------

- Hold into ``u_tile_2``: a larger margin for the ECO's hold buffers (the new nets gained about 9 ps once routed in r16
  and r17), or a second buffer round on the extracted ECO route.
- VSS drop, 2.83% against 1.8%: the worst point lies under ``u_tile_6``'s VDD_VEC bump, 75.6 um from the VSS bumps over
  the channels, which have 5 VSS M9 straps under them against 8 under a tile bump. More VSS in M8 and M9 over the tile
  row needs the top's grid, and so a run from the floorplan.
- A whole sign-off run. Here its parts ran in three ``--only`` runs, and clocks on r16 only.
