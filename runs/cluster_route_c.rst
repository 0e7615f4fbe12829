cluster_route_c: the top against stand-in views of tile_route_c after its clock tree
====================================================================================

Command: ``make BACKEND_THREADS=6 NUM_THREADS=6 CLUSTER_STANDIN_SOURCE=build/standin/4_cts.odb
CLUSTER_TILE_VIEWS=build/iex_cluster/tile_views_cts CLUSTER_ROUTE_WNS_FLOOR=-1000
build/iex_cluster/5_route.odb``, where ``build/standin/4_cts.odb`` is a copy of the tile's
database after its clock tree in run tile_route_c. The flow is that of commit d1362e7 with
``MATCH_LEAD`` = 45 ps.

Global route (``logs/5_1_grt.log``):

- func SS: setup -24.2 ps, TNS -161.2 ps, 17 endpoints, all on the top's own paths; worst
  ``ldwb_data[5]`` to ``u_tile0/n_ld_data[5]``. Row paths +101.1 ps (``w_cmp`` tile 7 to tile 0).
- hold met in every scene: +14.4 ps at SS, +5.0 ps at FF.
- clock match: tile registers at 530.1 ps with the 45 ps lead, north strip 535.2 ps, south
  strip 533.1 ps; the stand-in view gives the tile an own insertion of 180.0 ps at SS.
- cells of the top 20,595, taps 4,817, 12 macros; SLVT 5.5%; core utilization with the
  macros 64.5%.

Detailed routing was under way when this record was written: 25 violations at the 12th pass.
The ECO stage, final database, GDS and sign-off of this run, on the routed tile's views, have
not been recorded here.
