cluster_eco_m: the top's ECO with useful skew for tiles 6 and 7; top timing met at sign-off
=========================================================================================

Command: as cluster_eco_l (``make ... cluster`` with ``build/tile_routed`` holding tile_route_l's
views and GDS), at the tree of commit 0d9ff7c, on cluster_route_g's routed top; then ``signoff
run signoff/iex_cluster.toml -D build=build -D tile_views=build/tile_routed --out
build/signoff/iex_cluster`` twice (signoff 1.6d), with the pending row ``iex_cluster:slack``
still in place and then without it, and the own checks ``make check-flat-timing check-skew
check-row-nets check-slvt check-scan CHECK_THREADS=3``, ``check-ir-split`` and
``check-bench-figures``.

What changed against cluster_eco_l: before its repairs the ECO weakens two buffers of the
tiles' clock tree, ``clock_tile_l2_3`` (it drives the leaf buffers of tiles 6 and 7) from BUFx12
to BUFx3 and ``clock_tile_leaf_7`` from BUFx16f to BUFx6f (``CLUSTER_ECO_CLOCK_SIZES`` in
flow/iex_cluster.mk). The chains of the row run from tile 0 eastward and the worst of them end in
tiles 6 and 7, so clocking those two later is useful skew. A diagnosis session on cluster_eco_l's
routed top through the same views (not committed) read the two sizes at +1.5 ps and a further
+1.3 ps into tile 7, with +30.9 ps of setup and +60.4 ps of hold at FF left on paths from tile 7.

Flow reports
------------

- Repair as in cluster_eco_l: 760 hold endpoints under the 15 ps margin, 810 hold buffers; 817
  cells added, 2 resized (the clock buffers), 1,561 nets changed. Detailed routing: 1,215, 239,
  206, 18, 1, 1 and 0 violations. Slew pass: no pin over the limit.
- Extracted: the row chain u_tile0/e_add_carry[3] to u_tile7/w_add_sign[23] +0.9 ps at SS
  (was -15.1 ps), the top's own paths +9.2 ps (flight_dest[101]_reg to u_tile7/n_wr_dest[17],
  was +2.1 ps on another path); hold +14.4 ps at FF. The diagnosis had foreseen +2.8 ps on the
  chain; the clock nets of the two buffers were routed again.

Sign-off
--------

With the pending row in place: ``SIGNOFF FAIL iex_cluster (not signed off): 28 passed; failed:
slack; open: ir``, slack failing only because nothing failed under its row, which was removed.

- setup +0.9 ps at SS, +110.9 ps at TT, +142.4 ps at FF.
- hold +14.5 ps at FF (both modes), +35.9 ps at SS.
- IR drop VDD 3.55% (24.8 mV at clock_payload_1), VSS 2.13% (14.9 mV at the lane 0 payload
  memory), against 2%: the only item left open (signoff/pending, the locked memory power).
- power 123.61 mW (294.93 nJ on the workload); 21,577 placed cells; 64.57% utilization;
  324,801 um of wire; 0 router violations; DRC, LVS, levels (the tile passes at its own level),
  mutants and the rest pass.

The run without the row is at the end of this record.

Own checks (tile_route_l and this top, final netlists)
------------------------------------------------------

- flat timing: PASS. SS tile-to-tile setup +34.7 ps (cluster_eco_l +16.6 ps), hold +264.5 ps;
  FF tile-to-tile hold +138.9 ps; overall hold at FF +8.1 ps at u_tile0/e_look[15]_reg/SI.
- skew: PASS against the 100 ps limit, 60.3 ps at SS (cluster_eco_l 48.4 ps) and 35.4 ps at FF
  over all 12,464 tile registers; the 40 ps target is missed at SS by the useful skew: mean
  insertion at SS 544.6 to 549.7 ps for tiles 0 to 5, 562.0 and 563.8 ps for tiles 6 and 7.
- scan shift of both netlists: PASS, 0 errors.
- row nets: PASS (3,588 nets, 3,612 facing pairs 0 tracks apart, channels 4.032 um). SLVT: PASS,
  tile 4.24%, top 6.18%, all 4.42%.

The layout picture of cluster_eco_l (``runs/cluster_eco_l.png``) stands for this top too: the two
resized buffers are the only placement change.

Without the row: ``SIGNOFF OPEN iex_cluster (not signed off): 29 passed; open: ir; not
applicable: frozen, antenna, rebuilt, faults``. The record run (``--only
placement,routing,power,slack,constrained,size,exceptions --record``) wrote this run's figures
to runs/signoff.csv. ``make check-ir-split`` on the sign-off reports of tile_route_l and this
run: FAIL, 0.597% + 3.548% = 4.145% against 3%. ``make check-bench-figures``: PASS.
