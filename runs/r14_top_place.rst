r14: the top on r13's tile, to global route
============================================

``make top-abstract top-final TOP_THREADS=12`` at commit f159d76 (the flow of a8043ba and its feed points), on r13's
tile, started when r13's views were written. It ran at 12 threads so that it would reach routing sooner,
beside r13's sign-off run and ``.ci/run``. The figures below are from the flow's own reports. Detailed routing began at
the end of the time available and was stopped in its first minutes, to give the machine to ``.ci/run``, so this run has
no GDS and no sign-off run.

What changed since r11, each from a finding of r11:

- Eight flops of the centre were named after a net alias in column 0 (seq_front's two entry selects and three ordering
  count bits, pwr_ctrl's three tile commands), and the floorplan fenced them in slice 0, 530 um from their sources.
  A column name that no other column repeats now seeds nothing, and the data flow puts the eight in the centre.
- Gate copies into the columns run until nothing changes, and a gate that also serves the centre stays there. With one
  pass, the copies of one gate hung on the next gate's original in column 0; at placement ``link_cmd`` then reached
  slice 7 through slice 0 (-85.7 ps, on a placed tile). 640 gates are copied (541 before).
- ``scan_out[32]`` and ``scan_out[33]`` have a port buffer of their own.
- A column of bumps half a pitch beyond each end tile: VSS over the tile row, VDD over the strip (34 bumps: VDD 9,
  VDD_VEC 8, VSS 17). The side margins grow to 24.2 um, the die to 1,249.6 x 122.0 um, and the end tiles' grids reach
  the die's sides. VSS has 735 feed points on M9.
- A routed hold ECO stage (8_3) between detailed routing and the final stage. It has not yet run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Notes
   * - placement, global route
     - -26.5 (TNS -3,616)
     - +9.5
     - 37,670 cells (3,669 um2) without taps; r11 -53.1. Worst ``g_strip[6].u_slice.read_ptr`` to ``ld_pending[5]``, then
       ``pass_q`` to ``mem_st_data``
   * - clock tree (placement estimate)
     - -35.7 (TNS -916)
     - +1.6
     - worst ``lane_ld_ready[31]`` into ``u_tile_7``; then ``acc_width[0]`` to ``desc_total[3]`` (-34.2)
   * - tile ``clk`` lead
     - 258.4 to 261.9 ps at SS
     - 165.5 to 168.4 ps at FF
     - the views give 248.4 and 147.1 ps; r11 spread 14 ps, here 3.5 ps
   * - port registers
     - -14.7 to +11.6 ps on the mean at SS
     - -7.0 to +7.5 ps at FF
     - 33 port-skew buffers (commit d19f8de); r11 sign-off read 58.9 ps of port skew
   * - shift-mode hold after the tree
     -
     - -66.3 before, +10.0 after
     - 53 buffers
   * - global route, before repair
     - -58.9
     - -14.2
     -
   * - global route, repaired
     - -41.7 (TNS -786.5)
     - -20.9 (TNS -327.9)
     - 0 overflow. Setup: ``lane_ld_ready`` into the tiles, every tile. Hold: ``desc_line[2]`` to slice 3's entry
       registers, whose gated clock arrives 99 ps after the centre's descriptor clock at FF

Readings:

- The ``acc_vl`` path of r11 (-87.1 ps) is gone from the worst paths.
- The tiles' clocks lead by 10 to 14 ps more than the views' insertion delay at SS and by 18 to 21 ps more at FF. That
  costs the top-to-tile input paths their setup. dd60bf2 takes one pad stage off for the next run (not yet run).
- The hold miss at global route has the same cause as r11's: the centre's descriptor registers and the slices' entry
  registers sit behind different clock gates, about 100 ps apart at FF. The data path is two cells (87 ps), both already
  RVT, so the flavour ECO of stage 8_3 can add only the launching flop's few picoseconds. Hold buffers on the
  descriptor broadcast, or a balanced gated clock, are needed. Open.
- The IR effect of the end bumps is not yet measured: it needs a final layout and sign-off's ir check.

.. image:: r14_top_place.png
