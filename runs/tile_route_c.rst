tile_route_c: the tile with per-hop crossing budgets, routed and signed off
===========================================================================

Command: ``make tile BACKEND_THREADS=8 NUM_THREADS=8 TILE_ROUTE_WNS_FLOOR=-1000`` on the RTL of
commit 7cc89c1 and the flow of commit d1362e7, then
``signoff run signoff/iex_tile.toml -D build=build --out build/signoff/iex_tile`` (signoff 1.6d).

The routed tile (``runs/tile_route_c.png``, drawn by ``flow/common/layout_picture.py`` from
``6_final.def``; north at the top): the row crossings run east-west on M4 in the lower half,
where the 516 east and west pin pairs lie, and the register file fills the upper half.

Flow reports (stage logs and ``reports/6_final_*.json``):

- global route: setup WNS -37.2 ps, TNS -2.77 ns at SS; hold -10.6 ps at SS, -57.7 ps at FF;
  utilization 53.5%, 25,804 cells, SLVT 6.9%.
- detailed route: 0 violations after the 12th pass.
- final database, SS: setup WNS -32.2 ps, TNS -276.4 ps; hold -14.9 ps. FF: setup +23.4 ps,
  hold -54.1 ps. Utilization 53.52% (3,049.2 um2 of cells and taps in 5,696.8 um2).

Sign-off verdict, ``SIGNOFF FAIL iex_tile (not signed off): 20 passed``:

- passed: lock, placement, grid, size, design, parasitics, bench, corners, coverage, lvs
  (connectivity traced from the GDS), routing, gatesim, mutants, drc (36 of 65 windows),
  clocks, constrained, exceptions, sdc, power (10.297 mW), ir.
- failed only on pending rows that no longer fail (crossings, equiv, rtl): the port-buffering
  fault of tile_route_b is gone, and the rows are removed.
- open: structure (4 unread ``n_ctl`` bits; listed under ``[[allow]]`` since, and
  ``signoff run --only structure`` on the same database then passed, 7 of 7), slack (setup -42.5 ps at SS on ``w_add_sign[17]`` to ``early_results[17]``, 36 endpoints;
  output setup -13.4 ps on ``w_cmp[29]``, 401 endpoints; hold -54.7 ps at FF on
  ``w_scan[2]`` to ``read_index[6]`` SI, 52 endpoints; hold -32.8 ps at TT on ``e_cmp[53]``),
  electrical (35 pins over the 0.32 ns slew limit, worst 0.361 ns), record (figures of
  tile_route_b, now replaced in ``runs/signoff.csv`` by these).

Own check: ``make check-utilization`` passes, routed 53.52% against 54%. Its placed figure
(50.38%) comes from a database placed again with four threads after this run, not from the
placement that was routed.

What it decided: the per-hop budgets and one output buffer a passing hop bring the routed tile
from -113.3 ps (tile_route_b) to -42.5 ps of setup at SS. The tile still needs an ECO stage on
its routed database for hold and slew, and the add_sign and cmp crossings need about 45 ps.
