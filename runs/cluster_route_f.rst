cluster_route_f: the top with its bumps on the M8 crossings
===========================================================

Command: ``make BACKEND_THREADS=6 NUM_THREADS=6 CLUSTER_STANDIN_SOURCE=build/standin/4_cts.odb
CLUSTER_TILE_VIEWS=build/iex_cluster/tile_views_cts CLUSTER_FINAL_TILE_VIEWS=build/tile_routed
CLUSTER_TILE_GDS=build/tile_routed/iex_tile.gds CLUSTER_ROUTE_WNS_FLOOR=-1000
build/iex_cluster/5_route.odb``, then ``cluster-gds cluster-views`` with the same variables.
RTL of commit 7cc89c1; flow of commit 64b75d6 up to the route, ECO stage of commit 953211a
and later (see below for the tile views each ECO ran against). The stand-in tile is the one
of cluster_route_d.

Cause
-----

Sign-off's static drop on cluster_route_d was VDD 3.67% and VSS 6.51%, with VSS high all over
the top (20.8 mV on average, against 5.6 mV on VDD). Its current file showed each bump's
current running along the 1.6 um M9 strap, at 0.4 ohm/sq, for 3 to 9 um before it reached an
M8 strap of its net: the pdn stage had put the bumps 3 um off the M8 straps, and VSS had three
rows of bumps against four of VDD (24 against 36 bumps). To find the cause, the drop script
that sign-off wrote for cluster_route_d (``ir/VDD.tcl`` and ``ir/VSS.tcl`` in its output
folder) was run again by hand on the same database with only the feed points moved; these are
diagnoses, not sign-off figures:

.. list-table::
   :header-rows: 1

   * - feed points of cluster_route_d's database
     - VDD
     - VSS
   * - as written by the pdn stage (sign-off)
     - 3.67%
     - 6.51%
   * - VSS with four rows, still 3 um off M8
     - not run
     - 4.71%
   * - both nets on their M8 straps, four rows each
     - 2.46%
     - 2.20%
   * - same, M8 resistance halved
     - 2.07%
     - not run
   * - same, M9 resistance halved
     - 2.30%
     - not run
   * - same, M7 resistance halved
     - 2.28%
     - not run

Fix
---

``flow/iex_cluster/pdn.tcl`` puts the bumps of both nets on a staggered array, 50 um apart for
each net, with VDD and VSS rows alternating 25 um apart and centred on the core, four rows
each. M8 goes from a 12.5 um to a 10 um pitch, so that every bump of both nets lands on an M8
strap of its own net (half the bump pitch is then five half M8 pitches); the stage stops if a
feed point is on none. ``signoff/iex_cluster.toml`` takes the 36 VDD and 32 VSS feed points
that the stage writes. M8 carries no signals, so the routing is unchanged.

Global route and detailed route
-------------------------------

- global route (``logs/5_1_grt.log``): own paths -15.5 ps at SS (payload ``rdata_out[28]`` to
  ``u_tile7/n_gate[0]``, 8 endpoints), row paths +102.8 ps; hold +5.0 ps at FF; tile clock
  pins 300.4 to 322.8 ps at SS. The clock was not slowed by the M8 change (cluster_grt_e had
  the same grid below M8).
- detailed route: zero violations after the 9th pass, 36 minutes, peak 16.9 GB.

ECO against each tile
---------------------

The ECO stage now repairs slew (driver sizing on the extracted parasitics), setup (sizing) and
hold. Its slack depends on the tile views it reads:

.. list-table::
   :header-rows: 1

   * - tile views
     - own paths setup at SS, before and after the ECO
     - hold at FF
     - worst
   * - tile_route_d (preliminary sign-off below)
     - -55.9 ps, -56.1 ps
     - +2.8 ps
     - ``ldwb_valid[1]`` to ``u_tile0/n_ld_valid[1]``
   * - tile_route_e with hold repair in its ECO (``build/tile_interim``)
     - -9.3 ps, -16.5 ps
     - +2.2 ps
     - payload ``rdata_out[19]`` to ``u_tile7/n_gate[0]``

The load write-back inputs passed once the tile's budget for them went from 660 to 760 ps,
which left the tile's hold cells there off the top's path.

Preliminary sign-off against tile_route_d
-----------------------------------------

``signoff run signoff/iex_cluster.toml -D build=build -D tile_views=build/tile_routed --out
build/signoff/iex_cluster_f1``: ``SIGNOFF FAIL``, 25 passed; electrical now passes (its pending
row is removed); slack -73.4 ps at SS on ``ldwb_valid[1]``; ir VDD 3.56% (24.9 mV at
``clock_payload_1``) and VSS 2.13% (14.9 mV at the lane 0 payload memory); drc passes (742 s).

The drop analysis counts each payload memory at 6.98 mW: its Liberty power on the workload
(4.98 mW) plus the 2 mW of the locked configuration, which the specification gives as the
memory's whole power. signoff/pending says so under iex_cluster:ir.

Final: ECO, sign-off and own checks against tile_route_e
---------------------------------------------------------

With the views and GDS of tile_route_e (slew and setup ECO) copied to ``build/tile_routed``, the
ECO stage ran again (88 cells added, 8 resized, zero violations after the 7th pass): own paths
-12.9 ps at SS (payload ``rdata_out[19]`` to ``u_tile7/n_gate[0]``, 2 endpoints), row paths
+48.4 ps, hold +2.3 ps at FF; tile clock pins 316.1 to 325.4 ps at SS (22.3 ps apart in
cluster_route_d). The routed top is drawn in ``runs/cluster_route_f.png``.

``signoff run signoff/iex_cluster.toml -D build=build -D tile_views=build/tile_routed --out
build/signoff/iex_cluster``: ``SIGNOFF FAIL iex_cluster (not signed off): 26 passed; failed:
record; open: ir, slack, levels``. Record failed on the new cell area and slack, which were then
recorded (``--record``).

- passed: among them electrical (no pin over a limit, against one in cluster_route_d), drc
  (258 rules), lvs, routing, gatesim, equiv, power (124.8 mW, 111.6 mW of it in the tiles and
  memories), crossings, clocks, sdc.
- open: slack -12.9 ps at SS (2 endpoints); ir VDD 3.56% (24.9 mV at ``clock_payload_1``),
  VSS 2.13% (14.9 mV at the lane 0 payload memory); levels (the tile is OPEN).

Own checks on the final netlists of tile_route_e and this run: row-nets passes (3,588 nets,
3,612 facing pairs 0 tracks apart, channels 4.032 um); SLVT passes (tile 7.03%, top 5.47%,
flat 6.89%); skew fails at 114.0 ps at SS and 98.6 ps at FF (128.0 and 101.2 ps before), the
payload memories' early clock pins setting the low end; flat timing fails on hold at FF,
-8.4 ps at ``res_data[172]_reg/D`` behind a tile's result output, where sign-off through the
tile's views read +2.3 ps (tile to tile: setup +52.6 ps at SS, hold +112.9 ps at FF); ir-split
fails (0.551% + 3.560% = 4.111% against 3%); utilization fails on the tile (54.40% against
54%, from the tile ECO's sizing). ``make check-scan`` passes on the final netlists (the tile's
four chains of 393 and 394 flops, 256 bits; the top's six chains, 384 bits; 0 errors), as do
``make check-x-reset`` and ``make check-bench-figures`` on this run's sign-off report.

.. list-table::
   :header-rows: 1

   * - figure
     - cluster_route_d
     - cluster_route_f
   * - own paths setup at SS
     - -71.5 ps
     - -12.9 ps
   * - hold at FF (sign-off)
     - +5.2 ps
     - +2.3 ps
   * - static drop VDD, VSS
     - 3.67%, 6.51%
     - 3.56%, 2.13%
   * - pins over the slew limit
     - 1
     - 0
   * - flat skew at SS
     - 128.0 ps
     - 114.0 ps
   * - flat tile-to-tile hold at FF
     - +96.4 ps
     - +112.9 ps
   * - flat hold at FF, all paths
     - passed
     - -8.4 ps
