tile_cts_a: placement repair, clock tree and hold repair of the tile
====================================================================

Flow: ``make tile-cts`` at 128 registers, from the RTL with prefix adders, 6 threads. The flow
times one mode from ``flow/sdc/iex_tile.flow.sdc`` (the functional constraints with
``scan_en`` free, so that its tree is buffered and shift hold is repaired); sign-off keeps the
two modes.

Placement repair. ``repair_timing -setup`` spent over 40 minutes on its first pass, with a full
timing update after every move, and was dropped. In its place the flow swaps the cells on the
worst path to each failing endpoint to SLVT, four rounds, and holds the share under 28%
(``flow/common/slvt.tcl``). The crossing port buffers are BUFx6f: a chain of pitches (60 um of
M4 across the tile, 6 um of channel) measured 83.4 ps a pitch with BUFx2 at both ports, 49.9 ps
with BUFx6f and 41.0 ps in SLVT.

Clock tree. BUFx12 root and tree buffers with the clock wires estimated on M5, then the
constraints read again after parasitics were estimated, SLVT rounds and
``repair_timing -hold -hold_margin 5``.

.. list-table::
   :header-rows: 1

   * - figure
     - after placement repair
     - after the tree (03c)
   * - utilization
     - 50.4%
     - 56.3%
   * - cells
     - 26,867
     - 30,829
   * - SLVT share
     - 7.0%
     - 7.3%
   * - SS setup WNS
     - -137.3 ps
     - -137.5 ps
   * - SS setup TNS
     - -10.4 ns
     - -23.6 ns
   * - hold SS / FF
     - -68.7 / -81.4 ps
     - -23.8 / -53.2 ps
   * - clock insertion SS / FF
     -
     - 235.4 / 131.2 ps
   * - register arrival spread SS / FF
     -
     - 31.2 / 20.3 ps

::

   reg2out  full_results[27]_reg/QN -> w_cmp[43]      -117.8 ps
   in2out   w_add_carry[0] -> e_add_sign[0]            -137.3 ps
   in2reg   w_shamt[9] -> early_results[9]_reg/D        -52.1 ps

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Diagnosis. The failing paths are the tile's port budgets: ``e_add_sign``, ``w_cmp`` and
``e_add_carry`` stay 100 to 140 ps short even in SLVT. The plan's split of the one-cycle loop
gives tile 1 90 ps from ``w_add_carry`` to ``e_add_sign`` with two port buffers, and the
departure budgets assume a 69 ps clock-to-output where the scan flop and its load take about
130 ps. The budgets of the tile must be derived again from the measured cells so that the flat
loop, not the split, decides. After the tree every port path also carries 5% derate on 235 ps
of unshared insertion (about 24 ps).

Hold. The -80 ps minimum input delays of review R6 cost 3,412 hold buffers, which took the tile
from 50.4% to 56.3% utilization, over the 54% limit. At FF 32 endpoints are left (``w_add_sign``
and ``e_cmp`` into the early result registers): their 88 ps of hold delay at FF costs about twice
that at SS, more than the setup slack of the same path. This is a conflict in the plan's
budgets (the latest arrival against the R6 minimum), not a tool fault, and it is open.

Found on the way: with SS and FF in one session, the constraint file added the mean clock
arrival of the first scene to the lower bound of every feedthrough, so hold repair padded every
feedthrough (60.5 ps to 139.6 ps on ``e_cmp`` to ``w_cmp``). Lower bounds now take the smallest
arrival of the session's scenes.

Unchecked here: signoff's timing on extracted parasitics.
