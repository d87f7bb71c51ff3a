r11: the top's second routed pass
=================================

The top from synthesis to GDS at commit 95a31c9 with ``make top-abstract top-final``, on r09's tile (the tile's
files had not changed for the top's views), then its whole sign-off run,
``signoff run signoff/vlsu_top.toml -j 6 --record --out build/signoff/vlsu_top``. The flow ran at 8 threads, beside
the tile's run r12. Detailed routing took 1 h 26 min and 29 iterations.

What changed since r10, each from a finding of r10's sign-off run or own checks:

- The access counters count a cycle after acceptance, so ``acc_valid`` no longer reaches their carry chains.
- Chain 33's pins are budgeted against the ring's clock, whose registers they meet in func and vecoff.
- A hold repair on the shift mode's constraints after the tree (-94.4 ps before, +9.6 ps after, placement estimate).
- Clamps go back to the RTL's AND2x2 and OR2x2 in the R flavour after each repair (153 after global route). Repair
  buffers on lane paths join the lane band on VDD_VEC.
- Rows stop two rows below the north edge, the lane grid's M2 to M7 stacks have a 78 nm cut pitch, and sign-off feeds
  each bump at points over its whole height.
- The final database has no fences, so check_placement gives a verdict.
- The top's copy of the tile's Liberty reads the tile's SLVT library too. Six outputs and 24 inputs of each copy had
  lost their timing arcs.
- ``ring_station`` keeps no second copy of its request state.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Notes
   * - placement, global route
     - -53.1
     - +9.3
     - 37,656 cells (3,685 um2) without taps
   * - clock tree (placement estimate)
     - -138.4
     - +1.4
     - tile ``clk`` 246.6 to 248.6 ps ahead at SS (target 241)
   * - global route, repaired
     - -113.7
     - -1.3
     - 0 overflow; worst ``acc_vl[3]`` to the gate enable register of slice 0
   * - detailed route
     -
     -
     - 0 router markers
   * - final, extracted (flow SDC)
     - -50.2
     - -14.1
     - tile ``clk`` 237 to 251 ps ahead at SS, 149 to 163 at FF

Sign-off against r10:

.. list-table::
   :header-rows: 1

   * - Check
     - r10
     - r11
   * - slack
     - setup -171.7 ps (``scan_in[33]``), hold -7.9 ps, shift removal -119.5 ps
     - setup -87.1 ps at SS in func and vecoff, ``acc_vl[3]`` to slice 0's gate enable register, 40 endpoints; hold
       -14.1 ps at FF (-0.8 ps at TT) in every mode, ``desc_offset[3]`` to slice 3, 14 endpoints; shift removal met
   * - electrical
     - 1 slew pin, two ports without a buffer
     - no slew miss; ``scan_out[32]`` and ``scan_out[33]`` still meet logic with no buffer
   * - crossings, rtl, gatesim, placement, drc
     - fail
     - pass
   * - ir
     - VDD 22.9%, VSS 4.03%, VDD_VEC 2.13%
     - VDD and VDD_VEC pass, VSS 3.15% (22 mV at ``u_tile_0`` and ``u_tile_7``; limit 1.8%)
   * - mutants
     - pass, one survivor
     - pass, one survivor (ring_sync line 80, proved without effect by ``make check-formal``)
   * - clocks
     - port skew 68.7 ps at SS
     - port skew 58.9 ps at SS (limit 47.2 ps), 17 of 517 port registers over, worst ``u_ring_sync.index[0]``; TT and FF pass

Own checks on this layout, after its sign-off run: ``make check-clamps CLAMP_DB=build/vlsu_top/9_final.odb`` passes
(4,688 clamps, 0 failures), ``make check-isolation`` on the final top passes (2,303 registers and 15 north-edge outputs
known in each of 3,000 isolated cycles), and the hand-off's UPF check of the final top netlist, from
``make handoff-top HANDOFF=build/handoff_r11``, passes (4,688 clamps named by the strategies, 0 failures). The other own
checks (scan shift, four-state reset, flat timing, measurements) were not run on r11.

- The worst setup path now starts at ``acc_vl``. It runs from the centre through the access length to the gate
  enable registers of every slice, and slice 0 stands about 530 um away. It needs a change in ``seq_front`` or the
  slices, which is open.
- The hold misses are on ``desc_offset`` into slice 3 and were -1.3 ps at global route, so extraction moved them by
  about 13 ps. A routed hold ECO at the top, as the tile has, would mend them. It is open.
- Before this run we read VDD_VEC 0.17% and VSS 0.69% from a sign-off ``ir`` run of its own on r10's layout with the
  new feed points (commit 422dc1c's message). That run did not carry the tiles' power, so those figures are wrong. This
  run's figures above are the ones that hold.
- VSS has its tile-row bumps over the channels, half a tile from each tile's centre, while VDD_VEC has a bump over each
  centre. The VSS drop is that sideways path and stays open.

.. image:: r11_top_route.png
