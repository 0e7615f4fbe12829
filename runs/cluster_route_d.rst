cluster_route_d: the top with two-cut rail stacks and a stronger grid at the payload memories
==========================================================================================

Command: ``make BACKEND_THREADS=6 NUM_THREADS=6 CLUSTER_STANDIN_SOURCE=build/standin/4_cts.odb
CLUSTER_TILE_VIEWS=build/iex_cluster/tile_views_cts CLUSTER_FINAL_TILE_VIEWS=build/tile_routed
CLUSTER_TILE_GDS=build/tile_routed/iex_tile.gds CLUSTER_ROUTE_WNS_FLOOR=-1000
build/iex_cluster/5_route.odb``, where ``build/standin/4_cts.odb`` is a copy of the tile's
database after its clock tree in run tile_route_d. RTL of commit 7cc89c1; flow of commit
2235b89.

Two changes to the top's grid against cluster_route_c, both in ``flow/iex_cluster/pdn.tcl``
and the grid settings of ``flow/iex_cluster.mk``:

- the rail-to-M7 stacks take two cut columns (``-max_columns 2``) instead of a column for
  every 78 nm of the 0.544 um strap, so their M3 bars cross about 3 tracks instead of 14.
- M8 straps at 12.5 um instead of 25 um, and over the payload memories M5 straps of 0.216 um
  at 1.0 um and M6 straps of 0.576 um at 2.7 um (were 0.120 um at 2.0 um and 0.288 um at
  5.4 um).

Grid estimate
-------------

``make cluster-grid-estimate`` (OpenROAD's static analysis of the placed top, 10% input
activity at TT, 10.3 mW a tile, bumps every 50 um; an estimate for comparing grids, not the
sign-off figure). The variants were built on the placed top of run cluster_grt_d below with
its grid taken out by ``flow/iex_cluster/grid_strip.tcl`` and ``pdn.tcl`` run again with the
settings named:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD worst
     - VSS worst
     - where
   * - as cluster_route_c, two-cut stacks
     - 2.18%
     - 1.91%
     - payload memories; no cell worse than 0.74%
   * - M8 at 12.5 um
     - 1.52%
     - 1.24%
     - payload memories
   * - and payload M5 0.216 um, M6 0.576 um at their old pitches
     - 1.21%
     - 1.04%
     - payload memories
   * - and payload M5 at 1.0 um, M6 at 2.7 um (this run)
     - 0.95%
     - 0.81%
     - payload memories

On the placed top of this run the target gives the same 0.95% and 0.81%.

Global route
------------

Run cluster_grt_d, the same top with the two-cut stacks only, reached global route with own
paths at -5.8 ps (``gen_lane[0]`` payload ``rdata_out[28]`` to ``u_tile0/n_rr_sel[7]``, 3
endpoints), M3 at 8.82% and no overflow; it was not routed. This run, with the stronger
grid as well (``logs/5_1_grt.log``):

- func SS: own paths -62.3 ps, TNS -796.9 ps, 48 endpoints; worst ``ldwb_dest[4]`` to
  ``u_tile0/n_ld_dest[4]``, whose last branch reaches the tile pin with 341.6 ps of slew.
  Row paths +92.9 ps (``u_tile7/w_cmp[29]`` to ``u_tile0/e_cmp[41]``).
- hold met: +14.4 ps at SS, +4.8 ps at FF; row paths +105.6 ps at FF.
- usage M2 12.86%, M3 9.12%, M4 18.23%, M5 5.21%, M6 10.62%, M7 2.12%, no overflow.
- clock: tile pins at 430.3 ps at SS, the top's clk registers at 661.5 ps, against 291.7 and
  517.3 ps in cluster_grt_d; after the clock tree both runs had 264.3 and 500.4 ps. The whole
  tree is about 140 ps slower on its global routes, and the clock root lies on the north edge
  between the payload memories of lanes 1 and 2, so the denser payload straps on M5 and M6
  are the likely cause; this was not traced net by net.
- 21,317 cells of the top, SLVT 7.2%, core utilization with the macros 64.6%.

The run went on to detailed routing all the same, so that the sign-off picture of the whole
design is complete in this session; the next grid should keep M8 at 12.5 um and the payload
straps at their old pitch (1.21% in the estimate) or move the clock root off the memories.

Detailed route
--------------

Zero violations after the 10th pass (17,315 after the first, 62 after the 8th and 9th), 56
minutes, peak 17.1 GB, against cluster_route_c's 19 shorts on M3 that would not clear. The
two-cut stacks removed them.
