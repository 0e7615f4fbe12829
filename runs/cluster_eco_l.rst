cluster_eco_l: the top's ECO against the views of tile_route_k and then tile_route_l
===================================================================================

Command: ``make BACKEND_THREADS=6 NUM_THREADS=6 CLUSTER_STANDIN_SOURCE=build/standin/4_cts.odb
CLUSTER_TILE_VIEWS=build/iex_cluster/tile_views_cts CLUSTER_FINAL_TILE_VIEWS=build/tile_routed
CLUSTER_TILE_GDS=build/tile_routed/iex_tile.gds CLUSTER_ROUTE_WNS_FLOOR=-1000 cluster``, the ECO
stage onward on cluster_route_g's routed top, twice: first with ``build/tile_routed`` holding
tile_route_k's views and GDS (at commit a6d7a0e), then tile_route_l's. Each time ``signoff run
signoff/iex_cluster.toml -D build=build -D tile_views=build/tile_routed --out
build/signoff/iex_cluster`` followed (signoff 1.6d), and the own checks ``make
check-flat-timing check-skew check-row-nets check-slvt check-scan CHECK_THREADS=3``,
``check-utilization``, ``check-ir-split`` and ``check-bench-figures`` on the second.

What changed against cluster_eco_i: the routed top is cluster_route_g's (the rebuild), the tile
is the rebuilt one, and the ECO's router runs with the clock trunks' rule lifted on the nets
that keep their wires (8 nets here; runs/tile_route_k.rst says why).

Flow reports
------------

- Before repair, through tile_route_l's views: setup -15.1 ps at SS on the row chain
  u_tile0/e_add_carry[3] to u_tile7/w_add_sign[23] (3 endpoints; -17.4 ps through tile_route_k's
  views), -6.3 ps on the top's own path flight_dest[101]_reg to u_tile7/n_wr_dest[17]; hold
  -40.7 ps at FF (scan_in[1] to u_tile0/w_scan[1]).
- Repair: slew repair inserted 7 buffers; setup repair swapped 1 cell; hold repair found 760
  endpoints under its 15 ps margin and inserted 810 buffers. 817 cells added, 1 resized, 1,564
  nets changed. Detailed routing: 1,269, 244, 204, 19, 1, 1 and 0 violations. The slew pass found
  no pin over the limit.
- Extracted: the top's own paths +2.1 ps at SS (a payload read into u_tile7/n_ex_sel[71]); the
  row chain -15.1 ps; hold +14.4 ps at FF.
- The second run wrote a database identical in content to the first (the final stage, keyed on
  content, was not run again): the tile's views changed only inside the tile for these paths.

Sign-off (tile_route_l's views)
-------------------------------

``SIGNOFF FAIL iex_cluster (not signed off): 27 passed; failed: levels; open: ir, slack``. Levels
failed only because nothing failed under its pending row any more (the tile now passes at its
own level); the row was removed. Record passed.

- setup -15.1 ps at SS on the row chain (3 endpoints by 23.5 ps in all); TT +117.3 ps.
- hold +14.8 ps at FF (both modes), +35.9 ps at SS.
- IR drop VDD 3.55% (24.8 mV at clock_payload_1), VSS 2.13% (14.9 mV at the lane 0 payload
  memory), against 2% (the locked memory power, see signoff/pending).
- power 123.61 mW; 21,577 placed cells; 64.57% utilization; 324,807 um of wire; 0 router
  violations; DRC, LVS, electrical, equivalence, gatesim, mutants, clocks and crossings pass.
- In the run against tile_route_k's views the mutants check stopped with "Text file busy" when
  the command started a bench script; the check alone (``--only mutants``) then passed, and it
  passed in the full run against tile_route_l's views.

Own checks (tile_route_l and this top, final netlists)
------------------------------------------------------

- flat timing: PASS. SS tile-to-tile setup +16.6 ps, hold +277.8 ps; FF tile-to-tile hold
  +138.9 ps; overall hold at FF +8.1 ps at u_tile0/e_look[15]_reg/SI.
- skew: PASS, 48.4 ps at SS and 37.3 ps at FF over all 12,464 tile registers (limit 100, target
  40, missed at SS); mean insertion of the tiles 542.7 to 550.1 ps at SS.
- row nets: PASS, 3,588 nets, 3,612 facing pairs 0 tracks apart, channels 4.032 um.
- SLVT: PASS, tile 4.24%, top 6.19%, all 4.42%. Utilization: PASS, tile 50.20% placed and
  53.66% routed (limit 54%).
- scan shift of both netlists: PASS, 0 errors (tile chains of 393 and 394 flops, top chains 0 to
  3 through the eight tiles, chain 4 on clk and chain 5 on hclk).
- IR split: FAIL, 0.597% + 3.549% = 4.145% against 3%. Bench figures: PASS.

The layout picture is ``runs/cluster_eco_l.png`` (``flow/common/layout_picture.py`` from
``6_final.def`` with the tile's abstract, north at the top).
