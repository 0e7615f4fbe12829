tile_route_a: detailed routing of the tile and the hold padding at its north edge
================================================================================

Flow: ``make tile-route TILE_ROUTE_WNS_FLOOR=-1000 BACKEND_THREADS=8``, 8 threads, from the
placement of tile_place_d (the same RTL and 112 registers). The floor was lowered so that a
routed database exists for the first full sign-off run, although setup at global route misses
by about 160 ps.

Run 1 (commit c94580f). Hold repair after the tree inserted 2,726 buffers (BUFx2 to BUFx4,
RVT) for the -80 ps minimum input delays, and 2,411 of them landed in the top 20 um of the
tile, next to the north pins whose inputs they pad. Cell density by band after global route:

::

   y 100-110 um: hold  681  cell density 0.66
   y 110-120 um: hold 1730  cell density 0.80
   (every band below 100 um: 0.18 to 0.67)

Detailed routing ended its first pass with 27,942 violations after 34 minutes and stood at
19,043 after 35 minutes of the next. The run was stopped there. The router's log file lags its
console by several minutes, and the run was first taken for stalled on it.

Run 2 (commit 730bd71) frees the kit's RVT delay cells (HB1xp67 to HB4xp67) for hold repair,
which the platform bars with the other ``*xp*`` cells. Repair then needs far fewer cells for
the same delay.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - utilization after global route
     - 56.5%
     - 54.5%
   * - cell density, top 10 um band
     - 0.80
     - 0.69
   * - setup WNS / TNS at global route, SS
     - -161.1 ps / -23.4 ns
     - -163.1 ps / -37.2 ns
   * - hold at global route, SS / FF
     - -19.6 / -52.7 ps
     - -29.9 / -57.0 ps
   * - router violations after the first pass
     - 27,942
     - 19,405
   * - after the first optimization pass
     - (stopped at 19,043 with 10% left)
     - 6,577

Setup TNS grew with the delay cells, whose slow edges reach some setup-critical pins. The FF
hold miss is the ``w_add_sign`` one of tile_grt_e and is not a matter of padding.

Detailed routing of run 2, passes and their violations (the router's count at the end of each
pass, minutes per pass):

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
     - 7
     - 8
   * - violations
     - 21,809
     - 6,661
     - 6,568
     - 1,049
     - 438
     - 318
     - 275
     - 169
     - 149
   * - minutes
     - 30
     - 46
     - 41
     - 28
     - 13
     - 8
     - 8
     - 6
     - 9

The violations left after the third pass are spread over M2 to M5 (end-of-line keep-out,
shorts and spacing), not in one place:

::

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6
   Short               15      1     13      0      3      0      3      0      1
   eolKeepOut          24      0     18      0     12      0      9      0      0
   Metal Spacing        2      0     15      0      4      0      2      0      0

The run was stopped after 3 h 9 min of detailed routing, in its ninth pass, to free the machine,
so no routed tile, GDS or hand-off view exists from it and the sign-off run of the tile was not
made. Global routing had M2 and M3 at 55% and M6 at 3% with the tile's 5% layer adjustment,
which does not show how crowded M2 and M3 are in detailed routing. A trial global route from
the same tree with 0.45, 0.35, 0.15, 0.15 and 0.05 on M2 to M6 overflowed by 665 gcells, most
of it on M3 and M5 at the north edge, so the next run needs a smaller adjustment on M4 and M5
than on M2 and M3, and a pass limit on detailed routing like the top's. Two more trials from
the tree of tile_grt_e (variant E), global route alone, 3 threads:

.. list-table::
   :header-rows: 1

   * - adjustment M2 / M3 / M4 / M5 / M6
     - overflow
     - demand M2 / M3 / M4 / M5 / M6 (thousands)
     - wire length
   * - 0.05 on all (the flow, tile_grt_e E)
     - 0
     - 100 / 131 / 54 / 49 / 3
     - not reported
   * - 0.30 / 0.25 / 0.05 / 0.05 / 0.05
     - 0
     - 82 / 114 / 72 / 67 / 7
     - 249,364 um
   * - 0.25 / 0.15 / 0 / 0 / 0
     - 0
     - 85 / 120 / 68 / 61 / 4
     - 247,689 um

The first of the two moves about a sixth of the M2 and M3 demand up to M4 and M5 without
overflow and is now the tile flow's setting, with detailed routing limited to 30 passes. A
clean rebuild of the merged tile from synthesis through global route with it
(``make BUILD=build/gr_test tile-grt``, 6 threads) reproduced variant E's tree exactly and
gave, after repair on the routes, WNS -119.8 ps (E at 5%: -118.6 ps), TNS -16.8 ns, hold -38.7
ps at SS and -63.0 ps at FF, 54.5% and no overflow. Detailed routing with it was not run.

Not run: final database, GDS, views and sign-off of the routed tile.
