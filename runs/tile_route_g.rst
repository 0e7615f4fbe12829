tile_route_g: one setup uncertainty per split between tiles (stopped in detailed routing)
=========================================================================================

Command: ``make tile BACKEND_THREADS=6 NUM_THREADS=8 TILE_ROUTE_WNS_FLOOR=-1000`` in a second
checkout of commit 81093b4 (the constraints of tile_route_f, with departures checked without
the setup uncertainty and the carry, sign and shift amount leaving 10, 20 and 15 ps earlier),
from the same synthesized netlist and floorplan. Stopped during detailed routing, once
tile_route_h had a better global route.

Why
---

In tile_route_e the add sign's loop missed at both of its ends: -2.6 ps at the carry's
departure and -16.8 ps at hop 5 into the early results, while flat timing of the same netlists
had 52.6 ps to spare between tiles. Each split between tiles paid the setup uncertainty twice.
doc/plan.rst (section Budgets) defines a departure without the uncertainty; the constraints now
check it so, and the capturing tile counts the uncertainty once. The skew between tiles is timed
flat.

Flow reports
------------

- global route: setup -26.4 ps at SS (TNS -0.289 ns, against -0.620 ns in tile_route_f),
  ``w_shamt[81]`` to ``early_results[8]``; hold -10.8 ps at FF; the output ``n_flags[8]`` -9.0 ps;
  the hold trim swapped 20 of 46 delay cells on failing setup paths; utilization 53.35%.

The early results still missed by the clock offset of the free branch (about 49 ps between the
reference register's late arrival and their flops' early arrival at SS on estimated wires).
