cluster_grt_e: the top's grid with the payload straps at their former pitch, judged at global route
==================================================================================================

Command: ``make BUILD=/var/cache/iex_land/next BACKEND_THREADS=6 NUM_THREADS=6
CLUSTER_STANDIN_SOURCE=build/standin/4_cts.odb CLUSTER_TILE_VIEWS=<BUILD>/iex_cluster/tile_views_cts
CLUSTER_ROUTE_WNS_FLOOR=-1000 "CLUSTER_PDN_ENV=..." <BUILD>/iex_cluster/5_1_grt.odb``, on the flow
of commit 7700d51 with the grid settings of cluster_route_d except the payload straps: M5
0.216 um at 2.0 um and M6 0.576 um at 5.4 um (cluster_route_d: at 1.0 um and 2.7 um). The same
stand-in views of the tile of tile_route_d. Not routed.

Global route (``logs/5_1_grt.log``), against cluster_route_d and cluster_grt_d (two-cut stacks
only, old grid elsewhere):

.. list-table::
   :header-rows: 1

   * - figure
     - cluster_grt_d
     - cluster_route_d
     - cluster_grt_e
   * - tile clock pins at SS
     - 291.7 ps
     - 430.3 ps
     - 290.2 ps
   * - top's clk registers at SS
     - 517.3 ps
     - 661.5 ps
     - 518.9 ps
   * - own paths, setup at SS
     - -5.8 ps
     - -62.3 ps
     - -44.6 ps (13 endpoints, ``ldwb_valid[0]`` to ``u_tile7/n_ld_valid[0]``)
   * - hold at FF
     - +5.0 ps
     - +4.8 ps
     - +4.7 ps
   * - M5, M6 usage
     - n/a
     - 5.21%, 10.62%
     - 4.98%, 11.47%

``make cluster-grid-estimate`` on its placed top: VDD 1.21%, VSS 1.04% (an estimate, not
sign-off's figure).

What it decided: the payload straps at 1.0 um and 2.7 um made the top's clock about 140 ps
slower on its global routes; at their former pitch the clock is as before. The load write-back
inputs to the far tiles miss by 5.8 to 62.3 ps from run to run with the same budgets, so they
need a budget or a buffering plan of their own, not a grid change.
