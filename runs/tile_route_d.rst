tile_route_d: the tile of tile_route_c rebuilt, with the ECO stage and its trials
===============================================================================

Command: ``make tile BACKEND_THREADS=8 NUM_THREADS=8 TILE_ROUTE_WNS_FLOOR=-1000`` from an
empty build folder on the RTL of commit 7cc89c1, flow of commit d1a5ab9 (ECO stage with no
repair), then ``signoff run signoff/iex_tile.toml -D build=build --out
build/signoff/iex_tile`` (signoff 1.6d).

Flow reports:

- global route: setup WNS -37.2 ps, TNS -2.77 ns at SS; hold -57.7 ps at FF, as in
  tile_route_c (the same inputs at the same thread count).
- detailed route: 0 violations after the 14th pass, 1 h 40 min, peak 12.6 GB.
- ECO stage, extracted, both modes at SS, FF and TT: setup -44.9 ps at SS; hold -54.8 ps
  func FF, -32.8 ps func TT, -59.5 ps shift FF, -35.9 ps shift TT.
- final database: setup -33.3 ps at SS, +23.0 ps at FF, +16.7 ps at TT; 25,804 cells, SLVT
  6.9%, utilization 53.52%.

ECO trials on the routed database (logs kept under ``build/records``, not committed):

- tile_eco_a, electrical, setup and hold repair: repair_design found 3 slew violations (sign-off
  finds 35 at SS) and added 5 buffers; setup repair resized 527 cells, cloned 3 and reported -9.4 ps;
  hold repair left the worst hold at -58.3 ps; 199 cells were added in all. Routing again the
  1,459 changed nets took 9 passes to zero violations (1 h 14 min). Extracted, setup at SS was
  -248.0 ps (``n_wr_dest[16]`` to ``u_regfile.entries[372]``, through a HB4xp67 hold cell that
  now drove 20.6 fF with 485 ps of slew) and utilization 54.8%. The resizer reported that it had
  no estimated parasitics and used wire-load models, so every net it edited was judged without
  its wire.
- tile_eco_b, hold repair alone: 181 delay cells, hold TNS from -13.98 to -5.78 ns, the worst
  endpoint (``w_scan[2]`` to ``read_index[6]`` SI, -58.3 ps at shift FF) unchanged; global
  routing of the 359 changed nets then stopped on congestion (GRT-0116).
- with no repair, taking the fill out and placing it again made the router find 274
  violations in the clean tile, so the stage now keeps the routed database as it is when no
  repair is named.

Sign-off verdict, ``SIGNOFF OPEN iex_tile (not signed off): 25 passed; open: slack,
electrical``:

- passed: lock, placement, grid, size, structure, design, crossings, parasitics, corners,
  equiv, bench, coverage, rtl, lvs (connectivity traced from the GDS; the kit has no LVS deck),
  routing, gatesim, mutants (90% and 90%), drc (36 of 65 windows), clocks, constrained,
  exceptions, power (10.294 mW), sdc, ir (0.559%, 3.91 mV), record (within 2% of the figures of
  tile_route_c in ``runs/signoff.csv``).
- open: slack: setup -43.4 ps at SS (``w_add_sign[17]`` to ``early_results[17]``, 36 endpoints),
  output setup -12.8 ps (``n_flags[8]``, 398 endpoints), hold -53.8 ps at FF (``w_scan[2]`` to
  ``read_index[6]`` SI; 52 endpoints in func, 542 in shift), hold -32.9 ps at TT and -7.2 ps at
  SS (``e_cmp[53]`` to ``early_results[24]``), shift hold -31.0 ps at TT. electrical: 35 pins
  over the 0.32 ns slew limit at SS, worst ``place4850/A`` 0.364 ns.
- clock: latency 232.5 ps at SS, skew 32.8 ps, port skew 19.2 ps.

Operand gating: ``signoff run signoff/iex_tile.toml --only power -D build=build -D
workload="test=workload +gating_off" --out build/signoff/tile_gating_off`` gave 10.274 mW over
a workload of 2,398.3 ns (24.641 nJ), against 10.294 mW over 2,386.1 ns (24.562 nJ) with the
gating on. The gating saves 0.08 nJ, 0.3% of the workload's energy; the bench run with gating
off is 12 ns longer, so the power figures alone would show it the other way round.

What it decided: the ECO stage stays in the flow with no repair by default. Sizing and
buffering on the routed tile need routed parasitics for the nets they edit, and the hold misses
on input ports need the port budgets changed (doc/plan.rst, section Budgets), not padding.
