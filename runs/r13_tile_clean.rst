r13: the tile from a clean checkout
===================================

``make signoff JOBS=6 SIGNOFF_RECORD=--record`` on a fresh clone of commit f29bb64, with an empty build folder. The
machine's build cache was empty, so every stage ran from the RTL. The tile's files are the
same as at r12 (a3452b2).

What it shows:

- The tile flow repeats exactly at 8 threads. Synthesis, placement, the tree, routing and the ECO gave r12's tile:
  49,789 cells, 6,340.3 um2, 65.2%, 0 router markers. The sign-off run wrote the same 21 figures to runs/signoff.csv
  as r12's did, so the file did not change.
- ``signoff run signoff/vlsu_tile.toml -j 6 --record --out build/signoff/vlsu_tile``, started by the target:

      SIGNOFF PASS vlsu_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

- ``make check-scan SCAN_TILE_DB=build/vlsu_tile/8_final.odb`` on this tile: SCAN PASS, 4 chains, 1,848 shift cycles
  (7 min of Icarus).

Times on this machine, at 8 threads. For its first 45 minutes detailed routing ran beside a 6-thread tile placement
and an 8-thread top placement (``make ci-flow``, ``make top-place`` on a placed tile), then alone.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - synthesis to global route
     - 22 min
   * - detailed route (pin access and 9 iterations, 0 markers)
     - 2 h 31 min (iterations of 32, 39, 30 and 19 min, 4,478 markers after the second)
   * - extraction, ECO, final, GDS, views
     - 10 min
   * - sign-off run (-j 6)
     - 35 min, beside the top's run r14
   * - whole tile part of ``make signoff``
     - 3 h 37 min

The top part of this ``make signoff`` was stopped by hand at the tile's Liberty views, 5 minutes after it began. At
these speeds the top's flow (about 4 h) and its sign-off run (about 1 h 30 min) would have ended after the eight hours available, and
the top's files had meanwhile moved on (a8043ba). The top was built at that commit instead, on this tile, as r14. The
whole target has therefore still not run through in one invocation.

Sign-off figures (the same as r12's):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func
     - +15.1 ps (SS), +166.0 ps (TT), +230.0 ps (FF)
   * - hold slack, func and shift
     - +6.5 ps (FF), +17.3 ps (TT), +31.5 ps (SS)
   * - clock latency, skew, port skew (SS)
     - 273.4 ps, 71.1 ps, 36.9 ps
   * - power, IR drop
     - 31.86 mW, 0.574% (4.0 mV)
   * - coverage, mutants
     - 100% lines, 99.2% branches; 96.7% of mutants killed, 100% of control mutants
   * - drc
     - 0 judged (20,156 markers of the kit's deck, which sign-off does not judge)

The layout is r12's (picture in :doc:`r12_tile_route`).
