# sealion-vlsu

sealion-vlsu is the misaligned unit-stride load-store aligner of one vector core. Eight hardened tiles (`vlsu_tile`), one for
each group of four lanes, take 64-byte memory beats, rotate them to the access's start offset and deal 1-, 2-, 4- or 8-byte
elements to four 128-bit lane ports, and take the reverse path for stores. A top (`vlsu_top`) splits every access into per-tile
beat streams and holds the configuration ring, the power sequencer and the isolation clamps of the switchable tile supply
VDD_VEC. The kit is ASAP7 and the core clock is 943 ps at SS.

![Final top of run r28, eight tiles under the always-on strip](runs/r28_top_final.png)

- Tile. Signed off: run r27 (runs/r27_tile_leaf_eco.rst) has SIGNOFF PASS on the present RTL. Its route is r24's, and
  a leaf stage after detailed routing moves the fix stage's six clock leaves that hang below a buffer to the net above
  (514301e), which brings port skew from r24's 61.4 ps to 37.3 ps (limit 47.15 ps).
- Top. Run r28 (runs/r28_top_tile_r27.rst) on r27's tile views: sign-off reads SIGNOFF OPEN, every check passing but
  the static drop, which stays open on its `tool:` row in signoff/pending. The check sets each tile's power on the
  tile instance, and the grid solver puts that current at the centre of the tile's pin shapes, so VSS reads 3.00% at
  each tile's centre against 1.8%. `make check-ir-spread` stands in: with each tile's power shared by the top's V6
  cuts onto its pins it reads VDD 0.59%, VDD_VEC 1.06% and VSS 0.84% on r28. The top is therefore not signed off.
- A flavour stage after the top's hold stage (2e42cd1) times SS alone with the SPEF read first, as sign-off times a
  corner, and sets the last setup misses with SLVT twins of their cells: on r28 six output buffers, which took
  `mem_st_mask[76]` from -3.0 ps to +4.6 ps. The flow's two-corner sessions read the port budgets from a register
  12.9 ps later at SS than sign-off does (r28), so they read port paths that much kinder.
- Flat timing of both levels (`make check-flat`) passes on r27 and r28 in every mode and corner: setup +3.2 ps at SS
  (out of `u_tile_1` into `mem_st_data[686]`), hold +4.0 ps at FF.
- The tile views' clock-to-output arcs hold one table, so hold on paths that the tiles launch reads 4 to 9 ps kind
  at FF (r18). Flat timing is the check on it.

A whole `make signoff` from an empty build folder takes longer than the eight hours that a run may take on this
machine, and it has not run through in one invocation. The tile flow took 2 h 7 min from an empty folder in r24 (8
threads, detailed routing 1 h 37 min), the leaf stage about 55 minutes more in r27 (two routes, the first stopped on
DRT-1231), and its sign-off run 25 minutes at `-j 4`. The top took 1 h 55 min to global
route and 1 h 50 min to route in r23, the routed ECO and final stages 2 h 21 min in r17; in r28 detailed routing
took 65 minutes at 13 threads, the hold stage 46 minutes, the flavour stage 4 minutes and the final stage with its
GDS 9 minutes. The top's sign-off run took 74 minutes at `-j 8` in r18 and 88 minutes at `-j 6` in r28, beside the
own checks.

## Targets and results

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock at SS | 943 ps | tile routed, sign-off: SIGNOFF PASS, setup +34.7 ps (func), +5.42 ns (shift) | r27 |
| | | top routed, sign-off (SIGNOFF OPEN, the static drop alone open): setup +4.6 ps (func, out of `u_tile_1` into `mem_st_data[686]`), +39.4 ps (vecoff), +0.90 ns (shift) | r28 |
| | | flat, both levels (`make check-flat`): setup +3.2 ps (func), +39.4 ps (vecoff) | r27 and r28 own checks |
| Hold at FF | no negative slack | tile routed, sign-off: +3.9 ps; top routed, sign-off: +4.3 ps (func), +4.8 ps (vecoff), +4.0 ps (shift); flat, both levels: +4.0 ps (func), +4.3 ps (vecoff), +4.0 ps (shift), and at SS +6.6 ps (func) | r27, r28, r27 and r28 own checks |
| Load and store rate | at least 506.88 bytes a cycle each way | 512 and 512 (bench run workload) | r12, a3452b2 |
| Latency, every offset and width | fixed, at most 5 cycles | loads 5 to 5, stores 4 to 4 | r12, a3452b2 |
| Tile size | about 26,000 cells (sign-off bounds synthesis at 39,000) | 35,936 synthesized at `LB_DEPTH` 2, 50,091 routed with hold and port buffers | r24, r27 |
| Top size | about 12,000 cells (sign-off bounds synthesis at 18,000) | 18,937 synthesized at 4d864b4, 4,688 of them clamps; sign-off counts 13,954 of them, buffers and ties aside; 38,416 after the hold and flavour stages (3,850 um2 by sign-off, without taps and fill) | r28 |
| Tile starting utilization | 52% | 52.0% at the floorplan, 65.8% routed | r24, r27 |
| Tile outline | 2:1 | 142.7 x 72.6 um (r20: 142.67 x 72.63 um) | r03, 00b8160, r20 |
| Channels between tiles | at most 10 um | 8.5 um | r06, 2e90e27 |
| SLVT share | at most 32% at each level | 1.1% (tile, routed), 0.016% (top, 6 output buffers) | r27, r28 |
| Routing layers | tile M1 to M6, top M1 to M7, M8 and M9 power | tile routed on M2 to M6, top on M2 to M7 | r12, r11 |
| Static IR drop | tile 0.6%, top 1.8% (3% at 1.25 times the power) | tile 0.57% at 33.0 mW (r27); top (r28) by sign-off VDD 0.59%, VDD_VEC 1.48%, VSS 3.00% (open on its `tool:` row: each tile's power at the centre of its pin shapes); with each tile's power shared by the top's V6 cuts onto its pins (`make check-ir-spread`) VDD 0.59%, VDD_VEC 1.06%, VSS 0.84%; top power 287.6 mW | r27, r28 |
| DRC and LVS | no class of error beyond a stock block's | tile and top: 0 judged markers, LVS clean (tile: drc pass, r27; top: drc on 325 sampled windows, routing and lvs pass, r28) | r27, r28 |
| Clock | tile clock-pin slew at most 60 ps at TT | tile clock-pin slew 46.4 ps, port skew 37.3 ps (limit 47.15), insertion 278.0 ps at SS; top: clock slew 23.6 ps at TT, port skew on clk 21.3 ps at SS (limit 47.15), registers' mean insertion 599.9 ps at SS, tiles' clk pins 237.2 to 249.9 ps ahead of it (final stage's extraction) | r27, r28 |
| Scan | every chain shifts | tile 4 chains, 1,848 cycles (r27); top 34 chains, 2,239 cycles in 34 minutes on r28 (`make check-scan`, `make check-scan-top`) | r27, r28 own checks |
| Four-state reset | no control output unknown after reset | tile and top synthesized netlists at 780b3cc, 300 cycles (`make check-xprop`, in `make ci`); final netlists of r27's tile and r28's top | 780b3cc, r27 and r28 own checks |
| Isolation simulation | no unknown at top flops or north outputs | holds on the final top of r28 (and r10, r11, r15, r17, r18): 2,304 registers and 15 north-edge outputs known in each of 3,000 cycles (`make check-isolation`) | r28 |
| Clamp netlist check | every crossing through a clamp in the always-on strip | final r16 to r18 and r28 tops: pass, 4,688 clamps (r10: 9 failures, from lane hold buffers off the lane band and a resized clamp) | r28, r10 own checks |
| Power intent | two domains, every tile output through its own clamp | synthesized netlists pass (`make check-upf`); the hand-off netlists of r27's tile and r28's top pass (`make handoff`; r10's failed on the same clamps and buffers) | r28, r10 own checks |
| Coverage | 90% of lines and branches | top 99.1% and 96.9%, tile 100% and 99.2% (`make ci`) | RTL and bench at 780b3cc |
| Mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 19 of 20 in control, tile 30 of 30 and 20 of 20; the top's one survivor (ring_sync.sv line 80) is proved equivalent by `make check-formal` | RTL and bench at 780b3cc |

runs/runs.rst has the table of runs and a record of each.

## Tools

The project needs the installed `signoff` command, which is its sign-off, with OpenROAD, Yosys (with read_slang), sby with Yices, Verilator,
Icarus Verilog and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the checks of every landing (the test command, about 45 minutes here): lock, design, bench, coverage and mutants at both levels, the tile flow through global placement and scan stitching, the early sign-off of the placed tile and the synthesized top, the floorplan and scan targets, the power intent, the formal proof and the bench's cases (the lane registers and the four port faults put back), each with its bad inputs |
| `make tb` | every bench run on the RTL |
| `make tile-final tile-views` | the tile flow to a routed database, GDS and views in build/vlsu_tile |
| `make top-final` | the top flow on the tile's views to a routed database and GDS in build/vlsu_top, through the routed ECO, hold and flavour stages |
| `make check-clamps` | the clamp netlist check on the placed or final top |
| `make check-upf` | the UPF of both levels read into OpenROAD on the synthesized netlists (or a final one, `UPF_TOP_NETLIST`), with every clamp, crossing and supply pin checked; `make check-upf-cases` shows it refusing eight bad inputs |
| `make check-flat` | flat timing of the top with its eight tiles in sta, one session for each mode and corner, with the top's SPEF and the tile's SPEF on every copy; it needs both levels' sign-off runs in build/signoff |
| `make check-measure` | SLVT share, utilization, clock insertion and spread at each level and across both, and clock-path slew at every mode and corner |
| `make check-ir-spread` | static drop of the top's three supplies with each tile's power shared by the top's cuts onto its pins, from a top sign-off run's power report (`IR_TOP_OUT`); `make check-ir-spread-cases` shows it failing on two bad inputs |
| `make check-views` | every input's setup and hold in the tile's views at SS, TT and FF against the routed tile alone, measured with its SDC's derates and the top's clk slew, within 2.5 ps; `make check-views-cases` shows it failing on five bad inputs |
| `make check-views-top` | the same for the top's hand-off views, against the routed top alone with its hand-off SDC and the tile's views, against the clock each arc names; `make check-views-top-cases` shows it failing on seven bad inputs |
| `make check-formal` | the proof that the top's mutant at ring_sync.sv line 80 has no effect (sby) |
| `make handoff` | the hand-off views of both levels into build/handoff: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC, UPF, bump map, pin and scan order, with a manifest |
| `make signoff` | every level rebuilt, `signoff` on each, and the project's own checks on the final layouts, with every miss listed in build/signoff/misses.txt (hours, outside CI) |

`build/` may be a link to a folder elsewhere.

## Contents

| Folder | What |
| --- | --- |
| `rtl/` | the RTL, one module a file |
| `tb/`, `model/`, `tests/` | the testbench, the reference model, test inputs and the project's own checks |
| `upf/` | the power intent of each level |
| `constraints/` | SDC for each level and mode |
| `flow/` | the tile flow (`flow.mk`), the top flow (`top.mk`, `top/`) and the hand-off views (`handoff.mk`, `handoff/`) |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `doc/` | the specification, the interface, the design review table and the integration notes |
| `runs/` | the table of runs and their records |
