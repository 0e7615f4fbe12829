cluster_route_b: the top routed to zero violations against the stand-in views of tile_route_b
=============================================================================================

Flow: ``make BUILD=build/gr_test cluster-standin-views`` and ``cluster-route`` with
``CLUSTER_STANDIN_SOURCE`` set to a copy of the tile's ``4_cts.odb`` of run tile_route_b,
``CLUSTER_TILE_VIEWS=build/gr_test/iex_cluster/tile_views_cts`` and
``CLUSTER_ROUTE_WNS_FLOOR=-1000``, then ``cluster-final`` and ``cluster-views``, 6 backend
threads, commit 04e433c (RTL of commit 849d3b6, before the crossing buses). The stand-in views
are the tile's abstract and one timing model a corner with placement estimates, as in
cluster_route_a. The floor was lowered so that the first full pass reaches a routed top
although the row paths through the stand-in views miss by about 380 ps.

The tile of this run is 48.762 x 120.420 um (cluster_route_a: 48.492 x 119.610 um), so the
floorplan moved by a few tracks:

::

   outline: tile 48.762 x 120.420 um, pitch 52.848 um, channel 4.086 um
   outline: die 431.946 x 184.950 um

Global routing had no overflow. Detailed routing, with the stock limit of 64 passes, reached
zero violations in its 53rd pass after 2 h 56 min, at 21.0 GB:

::

   passes 0 to 8:   19,223  5,862  5,213  644  141  45  32  23  23
   passes 9 to 52:  between 12 and 1, down to 0 in pass 52
   route: 0 violations left

The last 44 passes each reworked the same few places for 2 to 3 minutes. cluster_route_a,
limited to 30 passes, had stopped at 2 shorts on M5 in channel 3; M5 is now open above the
tied pins there, and this run ends with none.

Extracted timing of the final database, against the stand-in views (the view stage, one corner
a session):

.. list-table::
   :header-rows: 1

   * - corner
     - setup, top's own paths
     - setup, row paths
     - hold, top's own paths
     - tile clock pins
   * - SS
     - -47.2 ps (``ldwb_valid[0]`` to ``u_tile7/n_ld_valid[0]``), 62 endpoints
     - -382.2 ps (``shamt``, tile 0 to tile 7)
     - +4.6 ps
     - 308.2 to 323.9 ps, 15.6 ps apart
   * - TT
     - +84.7 ps
     - +15.3 ps
     - -2.8 ps, 1 endpoint
     - 239.5 to 252.9 ps
   * - FF
     - +118.7 ps
     - +236.8 ps
     - -15.0 ps (``u_replay.stage_index``), 18 endpoints
     - 200.0 to 212.5 ps

The FF hold misses are between the top's own registers, after hold repair at global route
left +5.0 ps there. They are for an ECO on the routed database. The SS setup miss is the
load-writeback broadcast from the north edge to the far tiles, as in cluster_route_a
(-41.3 ps). The row paths are the OR crossings that the nearest-first buses replace in the RTL
after this run.

GDS and sign-off. The top's GDS was streamed with the routed tile's layout
(tile_route_b) and the stand-in abstract. ``signoff run signoff/iex_cluster.toml -D
build=build/gr_test -D tile_views=build/gr_test/iex_tile/views --record`` at commit 04e433c,
against the routed tile's own views, took 36 minutes, most of it DRC. Passed: lock, design,
bench, coverage, mutants, size, placement, grid, macros, routing, gatesim, equiv, rtl, power
(40.89 mW), parasitics, corners, clocks and the constraint checks. Failed:

::

   slack       setup/func/SS -0.390 ns, u_tile0/e_shamt[5] to u_tile7/w_shamt[5]; 141 of 8272 endpoints
               hold/func/FF -0.015 ns, u_replay.stage_index[36]_reg/QN to u_replay.stage_index[60]_reg/D; 18 endpoints
   ir          drop/VDD 7.321 % (at most 2), drop/VSS 190.94 % at clock_tile_l4_0 (216.486, 139.86)
   drc         M4.AUX.3 1126, M4.S.1 3502, M4.W.3 6600 near (240 to 252, 136) um; M4.S.2 2
   lvs         iex_tile is not drawn as in its library (the stand-in abstract)
   structure   31 unread inputs; scan_out[4], scan_out[5] with drivers that can fight
   crossings   rst_n matches no crossing entry
   electrical  4 pins over the slew limit at SS, worst 0.326 ns

The DRC markers lie where the tile clock trunk runs at y 139.7 um, and the VSS figure points
at a part of the grid fed only through a weak path. Neither cause has been found yet. The
own checks of this run are in the record of tile_route_b.
