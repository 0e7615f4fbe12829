cluster_eco_i: the top's ECO against the views of tile_route_i, with the slew pass
==================================================================================

Command: ``make BACKEND_THREADS=6 NUM_THREADS=6 CLUSTER_STANDIN_SOURCE=build/standin/4_cts.odb
CLUSTER_TILE_VIEWS=build/iex_cluster/tile_views_cts CLUSTER_FINAL_TILE_VIEWS=build/tile_routed
CLUSTER_TILE_GDS=build/tile_routed/iex_tile.gds CLUSTER_ROUTE_WNS_FLOOR=-1000 cluster-gds
cluster-views`` at commit 6769416, with ``build/tile_routed`` holding tile_route_i's views and GDS;
the ECO stage onward, on cluster_route_f's routed top. Then ``signoff run signoff/iex_cluster.toml
-D build=build -D tile_views=build/tile_routed --out build/signoff/iex_cluster``, the record run
(``--only placement,routing,power,slack,constrained,size,exceptions --record``) and the own
checks ``make check-flat-timing check-skew CHECK_THREADS=3``, ``check-scan``, ``check-slvt``,
``check-row-nets``, ``check-ir-split`` (signoff 1.6d).

What changed against cluster_route_f's ECO: the tile's views (tile_route_i), and a second ECO
pass (``ECO_REPAIRS=slew``) that sizes, on the first pass's extracted routes, the drivers of pins
over the slew limit. The first pass's hold repair inserted 848 buffers; three BUFx2 of them drove
loads about 130 um away (363.7 ps of slew at SS against 320 ps in the ECO against tile_route_h's
views). The slew pass resized those 3 drivers, changed 6 nets and routed them to zero
violations; the re-extracted top has no pin over the limit. A diagnosis on the same database
with placement estimates in place of the routes read 107 ps on the worst of those nets, so the
pass judges routed nets only.

The same ECO against tile_route_h's views (run first, same flow) gave the same slew result; its
sign-off run is not counted, since the tile's build folder held another tile's GDS at the time.

Flow reports (ECO, extracted)
-----------------------------

- setup at SS -15.2 ps (TNS -0.035 ns): row path u_tile0/e_add_carry[2] to u_tile7/w_add_sign[17]
  through the views, and -12.9 ps on gen_lane[0]'s payload read into u_tile7/n_gate[0].
- hold +11.3 ps at FF, +36.3 ps at SS.

Sign-off
--------

``SIGNOFF FAIL iex_cluster (not signed off): 25 passed; failed: electrical, record; open: ir,
slack, levels``. Electrical failed only on its pending row, which no longer has a miss under it
and was removed; record failed on the cell area (2614.7 against 2558.9 um2), and the record run
wrote the new figures.

- setup -15.2 ps at SS (4 endpoints by 34.5 ps in all); hold met; power 123.54 mW.
- IR drop VDD 3.57%, VSS 2.13% (limit 2%; the locked memory power, see signoff/pending).
- DRC, LVS (traced), electrical, equivalence, gatesim, routing, clocks and crossings pass.

Own checks on the final netlists of tile_route_i and this top
-------------------------------------------------------------

- flat timing: PASS. SS tile-to-tile setup +17.1 ps, hold +289.2 ps over 32 pairs of tiles;
  FF tile-to-tile hold +146.7 ps; overall hold at FF 0.0 ps at res_data[226]_reg/D. The views
  read the row chain from tile 0 to tile 7 about 32 ps worse than the netlists do.
- skew across all tiles' registers: PASS, 49.0 ps at SS and 36.7 ps at FF (limit 100, target 40,
  missed at SS); 60.9 ps with the top's flip-flops and 113.8 ps with the payload memories (not
  judged).
- scan shift of both netlists: PASS, 0 errors. SLVT: PASS, tile 3.87%, top 5.28%, all 4.00%.
- row nets: PASS, 3,588 nets, 3,612 facing pairs 0 tracks apart, channels 4.032 um.
- IR split: FAIL, 0.597% + 3.571% = 4.167% against 3%.
