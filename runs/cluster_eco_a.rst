cluster_eco_a: hold repair on the extracted routes of the top
=============================================================

Flow: ``make cluster-eco`` on a copy of the routed top built from commit 04e433c (stand-in
tile views after the tile's clock tree, 0 router violations), with that commit's constraints
and scripts and this stage's scripts, 6 threads. The routed database was taken as it was, so
the stage ran from ``5_route.odb`` alone. ``cluster-final`` and the FF, TT and SS timing
models then ran on its output.

Cause. Timing repair at global route closed hold at SS and FF to its 5 ps margin on the
estimated routes (FF +5.0 ps), and TT was not one of its corners. Once extracted, the top
missed hold on its own paths at FF by 15.0 ps on 18 endpoints, from
``u_replay.stage_index[36]_reg/QN`` to ``u_replay.stage_index[60]_reg/D`` worst, and at TT by
2.8 ps on the scan path into ``u_width_tags.tag[155]_reg/SI``.

Fix. A stage between detailed routing and the final database:

- the routed top is extracted in a session of its own, because extraction drops the router's
  patches from the database (44,001 RECT entries in the DEF before extraction, 925 after),
- both modes are timed at SS, FF and TT on that SPEF, which is read before the constraints,
- fillers are removed, and ``repair_timing -hold`` runs with the cells that the global-route
  repair allows, the flow's hold margin of 5 ps and a setup margin of 5 ps,
- every cell that kept its master is locked during legalization, so only new cells move,
- the nets that lost their wires are routed again by ``global_route -end_incremental`` and
  ``detailed_route``, with fill placed ahead of the router as in the route stage,
- the result is extracted again and reported per scene.

The constraints must be read once in the session. In the first trial they were read again
after the SPEF, as the other stages do after the clock tree, and the timing no longer matched
one reading: shift mode showed -2146 ps of setup on ``rst_n``, and the repair found 184
failing endpoints and inserted 223 buffers. We take it that the input delays of the first
reading stayed beside the new ones, but did not prove it. That trial was stopped in detailed
routing.

Results
-------

The repair found 48 endpoints over the six scenes. Its message counted 23 hold buffers, but
63 new ``BUFx2_ASAP7_75t_L`` (named ``hold*``) were in the database. No cell was resized and no existing cell moved. The 126 nets of the new
buffers had already lost their wires in ``repair_timing``. Detailed routing converged in seven
passes and 44 min 44 s. The first two passes went over the whole die (19 and 21 min) and took
most of that time:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - violations
     - 326
     - 139
     - 101
     - 7
     - 1
     - 1
     - 0

Timing of the top's own paths in the ECO session, functional mode, all three corners loaded,
without port drivers:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - SS setup
     - -46.3 ps, 60 endpoints
     - -44.5 ps, 60 endpoints
   * - SS hold
     - +4.6 ps
     - +19.2 ps
   * - FF setup
     - +115.8 ps
     - +119.4 ps
   * - FF hold
     - -15.9 ps, 22 endpoints
     - +4.3 ps
   * - TT setup
     - +82.3 ps
     - +84.5 ps
   * - TT hold
     - -3.3 ps, 1 endpoint
     - +10.6 ps
   * - shift mode, FF hold
     - -15.9 ps, 22 endpoints
     - +4.3 ps
   * - row paths, SS setup
     - -382.2 ps, 43 endpoints
     - -382.2 ps, 43 endpoints
   * - router violations
     - 0
     - 0
   * - logic cells (SLVT)
     - 18,892 (548)
     - 18,955 (548)

::

   func_FF hold, top paths: worst slack 4.3 ps (u_replay.stage_index[36]_reg/QN to u_replay.stage_index[60]_reg/D), 0 endpoints failing
   func_TT hold, top paths: worst slack 10.6 ps (u_width_tags.tag[189]_reg/QN to u_width_tags.tag[155]_reg/SI), 0 endpoints failing
   func_SS setup, top paths: worst slack -44.5 ps (ldwb_valid[0] to u_tile7/n_ld_valid[0]), 60 endpoints failing

With the three corners in one session, hold reads about 1 ps worse than in the views' sessions
of one corner each (FF -15.9 against -15.0 ps), most likely because the port budgets then
take the register nearest the mean clock arrival over all corners. The timing models of the final database, one
corner a session, give:

.. list-table::
   :header-rows: 1

   * - figure, own paths
     - routed top
     - after the ECO
   * - SS setup
     - -47.2 ps, 62 endpoints
     - -45.3 ps, 61 endpoints
   * - SS hold
     - +4.6 ps
     - +18.3 ps
   * - FF setup
     - +118.7 ps
     - +119.3 ps
   * - FF hold
     - -15.0 ps, 18 endpoints
     - +4.3 ps
   * - TT setup
     - +84.7 ps
     - +84.4 ps
   * - TT hold
     - -2.8 ps, 1 endpoint
     - +10.6 ps

The final stage found no signal net without wires and no antenna violation. Each timing
model took about 80 s.

Runtime was 52 min 12 s for the stage (extraction 20 s, detailed routing 44 min 44 s, and
about 7 min for timing, repair, legalization, the second extraction and the reports), with
19.5 GB at its peak in detailed routing.

Not checked
-----------

- The stage did not run on main's netlist and constraints.
- The run used the script before two corrections: the report names (the hold reports and the
  router's DRC file were written as ``5_2_eco_before*``, and the second summary replaced the
  first, so the before figures above come from the log), and the wording of one log line and
  one comment.
- The fallback for DRT-1231 did not trigger and is untested.
- The GDS, the sign-off command and flat timing with the tile's netlist did not run.
- TT setup of the own paths read 0.3 ps less in the timing model (+84.7 to +84.4 ps, on the
  path from ``u_tile7/e_scan[0]`` to ``scan_out[0]``, which the ECO did not edit). The cause
  was not looked into.
- The setup misses at SS are untouched: the load-writeback inputs into the far tiles (own
  paths) and the crossings between tiles (row paths, through the stand-in views).
