cluster_route_g: the top rebuilt from RTL, and the row chain through the views against flat timing
=================================================================================================

Command: ``make BACKEND_THREADS=6 NUM_THREADS=6 CLUSTER_STANDIN_SOURCE=build/standin/4_cts.odb
CLUSTER_TILE_VIEWS=build/iex_cluster/tile_views_cts CLUSTER_FINAL_TILE_VIEWS=build/tile_routed
CLUSTER_TILE_GDS=build/tile_routed/iex_tile.gds CLUSTER_ROUTE_WNS_FLOOR=-1000
build/iex_cluster/5_route.odb`` at commit e0253f2, on a new machine with an empty build folder.
The stand-in tile (``build/standin/4_cts.odb``) is the clock-tree database of run tile_route_j's
own rebuild; cluster_route_f had taken the one of cluster_route_d.

Flow reports
------------

- synthesis: 14,529 cells of the top, tiles and payload memories left out.
- clock tree and repair (``logs/4_cts.log``): own paths -23.8 ps at SS (``ldwb_valid[0]`` to
  ``u_tile0/n_ld_valid[0]``, 30 endpoints), row paths +61.8 ps; hold +5.0 ps at FF.
- global route (``logs/5_1_grt.log``): no overflow (M4 at 17.95%, the fullest layer); own paths
  -13.6 ps at SS (``ldwb_valid[1]`` to ``u_tile7/n_ld_valid[1]``, 15 endpoints, TNS -0.076 ns),
  row paths +72.6 ps through the stand-in views; hold +23.8 ps at SS and +130.8 ps on the row
  paths at FF; tile clock pins 300.6 to 311.5 ps at SS.
- detailed route: zero violations after 5 passes, 46 min, peak 17.0 GB.

The row chain through the views and flat
----------------------------------------

Sign-off times the top with the tile's Liberty views, and cluster_eco_i missed setup there on
the add sign's chain from tile 0 to tile 7 while flat timing passed it. Both were timed here at
SS on the same databases: this run's routed top, extracted, and tile_route_j's routed tile
before its ECO (``5_route.odb``), extracted, with views written from it by the flow's own
script. These are diagnoses of the flow's timer, not sign-off figures.

.. list-table::
   :header-rows: 1

   * - u_tile0 to u_tile7/w_add_sign[17], SS
     - through the views
     - flat (both netlists, SPEF of each copy)
   * - slack
     - -18.0 ps
     - +33.5 ps (to ``early_results[17]_reg``)
   * - tile 0, clock pin to ``e_add_carry[2]``
     - 655.6 ps
     - 651.0 ps
   * - tile 1, ``w_add_carry[2]`` to ``e_add_sign[12]``
     - 143.4 ps
     - 138.6 ps (with the wire into tile 2)
   * - five feedthroughs, tiles 2 to 6, pin to pin
     - 50.4, 52.7, 54.0, 50.4, 40.5 ps (253 ps with the channels)
     - about 41 ps a hop (205 ps from tile 1's buffer to tile 7's)
   * - common clock credit, setup
     - 17.5 ps, 23.8 ps
     - 20.1 ps, 22.6 ps

The views read each feedthrough about 10 ps slower than the netlists do. A view's arc is a
table of the output load alone (``w_add_sign[12]`` to ``e_add_sign[13]``: 38.7 ps at 2.88 fF,
47.0 ps at 11.52 fF), and the next tile's input is a lumped 12.37 fF. Two views written with
and without the constraints' derates and clock uncertainty were identical, so the views carry
neither, and the top derates them once. The cause inside write_timing_model was not traced
further. Flat timing (``make check-flat-timing``) stays the project's own check of the row.
