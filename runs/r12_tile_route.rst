r12: the tile with its last slew pin mended
============================================

The tile rebuilt from synthesis at commit a3452b2 with ``make tile-final tile-views TILE_BUILD=build/vlsu_tile_next``,
beside the top's run r11, which still used r09's tile. Three changes since r09 reach the tile:

- ``ld_buffer``'s credit assertion waits for a first reset. The register that it needs sits outside synthesis, and
  the synthesized netlist is byte for byte the same as r09's (36,016 cells). A first try with the register inside
  synthesis moved the netlist by 19 cells, and global routing then overflowed by 74, so that version was dropped.
- The route stage runs ``repair_design`` once more after hold repair. In r09 the QN of ``mem_st_mask[1]``'s port flop
  ran 127 um to its output buffer and read 329 ps at global route. Here global route has no slew miss.
- That extra repair left two scan hops (one flop's QN straight to the next flop's SI) 2.6 ps short of hold at FF
  after detailed routing. The ECO first stopped on its own hold guard. It now gives the LVT cells of a path that misses
  hold the RVT flavour, here the two launching flops, and hold ends at +6.5 ps.

Detailed routing ended with 0 router markers after 9 iterations (1 h 24 min at 8 threads, beside the top's run).

.. list-table::
   :header-rows: 1

   * - Check
     - r09
     - r12
   * - slack
     - setup +13.8 ps (func, SS), hold +8.7 ps (FF)
     - setup +15.1 ps (func, SS), hold +6.5 ps (FF), 38,065 endpoints
   * - electrical
     - 1 slew miss, ``_30111_/A`` at 324.6 ps
     - pass
   * - power, ir
     - 31.86 mW, 0.576%
     - 31.86 mW, 0.574%
   * - drc, lvs
     - 0 judged markers, clean
     - 0 judged markers, clean
   * - cells, area
     - 49,753, 6,335.8 um2, 65.1%
     - 49,789, 6,340.3 um2, 65.2%

The sign-off run above was first made from a clone of the same commit whose build folder pointed at
``build/vlsu_tile_next``, while the top's sign-off run still read r09's tile. Its verdict was SIGNOFF FAIL, from the
pending row for the slew pin alone, which nothing failed under, and ``lock`` did not apply in the clone. The row is
removed. Once the top's run had ended, the folder took r09's place as ``build/vlsu_tile`` and the whole run was made
again from the project's folder, ``signoff run signoff/vlsu_tile.toml -j 8 --record --out build/signoff/vlsu_tile``:

    SIGNOFF PASS vlsu_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The top has not been rebuilt on this tile. Its run r11 is on r09's tile.

.. image:: r12_tile_route.png
