r26: the tile from the fix stage, with the new clock leaves beside the old ones
===============================================================================

r24's sign-off failed on port skew: two port registers hung on a leaf buffer that the fix stage had added below their
old leaf. d1c33f1 hangs such a buffer beside the old leaf, from the old leaf's input net. This run routes the tile again
from the fix stage, on r24's global route.

The run
-------

``make tile-final tile-views TILE_THREADS=8`` at d1c33f1, beside r25's detailed route and ECO for its first 70 minutes.

- Fix stage: the same six leaf buffers as r24, each now driven from the net above its old leaf, for example::

      fix: a BUFx12_ASAP7_75t_L at (53.3, 11.1) um drives 2 sinks of clknet_4_0_0_clk_regs, from clknet_2_0_0_clk_regs

  Clock-pin slew at SS 87.3 ps before and 47.3 ps after, as in r24; hold at FF from +1.9 to +15.0 ps; 50,092 cells.
  On the stage's database (placement estimates, SS) ``u_st_gather.skid_valid[0]`` to ``[3]`` take the clock at 275.3
  to 277.6 ps, where r24's extracted route had ``skid_valid[0]`` at 338.9 ps against a mean of 277.5 ps.
- Detailed routing: 40,450 violations after the first iteration, 7 after the twentieth, and 5 (two M2 shorts, three
  spacing markers on M3 and M4) from the twenty-first on, still there in the thirty-second iteration at 2 h 31 min.
  The router then took about 2 minutes an iteration of its 64. r24's route cleared the same count by its
  seventeenth.

Open
----

The run was stopped in the router's 32nd iteration, with 5 markers, so r26 has no final layout, no views and no
sign-off run. r27 makes the same move on r24's routed tile instead.
