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

Detailed routing was stopped at the 15th pass, 3 h 25 min in, because it no longer converged:
25 violations after the 12th pass, 19 after the 13th and the 14th (23 minutes a pass, 30 GB).
The 19 (``reports/5_route_drc.rpt-15.rpt``) are all on M3 in the north strip, y 143 to 177 um:
15 shorts and 4 spacing errors between signal wires and VDD or VSS. A count of the supply vias
in ``3_pdn.odb`` over x 200 to 260 um, y 143 to 150 um finds a via stack from every M2 rail
to each M7 strap it crosses, 286 in that window, each leaving a 0.50 um bar of M3 across about
14 vertical M3 tracks (seven V2 cuts at the 78 nm pitch of ``-cut_pitch 0.078``). The same
connect without the cut pitch, as in cluster_route_b which routed clean, leaves bars of
0.53 um (fifteen cuts), so the bars alone do not explain the shorts; one short was read on the
global-route database: net ``_09529_`` crosses the VDD rail at y 144.99 um on M3 at x 223.88 um,
where it drops to the A1 pin of the AO221x1 ``_23677_`` (x 223.78 to 224.32 um) in the row
just below, so the router has to cross a stack bar to reach a pin under it. The other 18 were
not read. Candidates for the next run: fewer cuts
below M6 on that connect (``-max_columns``), or a placement blockage beside each stack in the
north strip, judged at global route by the M3 congestion there. The ECO stage, final database, GDS and sign-off
of this run were not reached.
