signoff_clean_m: the build of signoff_clean_l finished, with the late tiles' clocks set on the extracted routes
================================================================================================================

Commands, on 27 December 2026 (UTC), on the machine of signoff_clean_l (15 cores, AMD EPYC at
2.45 GHz, 47 GB), with the pinned thread counts (tile 8, top 6) and every line of make's output
stamped with the time. The build is the one of signoff_clean_l: both levels from a clean checkout
of 311e3c9 at 02:21, the tile and the top up to the top's routed database (``5_route``) unchanged
since, as their content stamps show (make printed ``stamp: ... changed`` only for the stages
named below).

* 08:34, in signoff_clean_l's clone at af90c6f: ``make signoff``. The top's third ECO pass, which
  the end of the earlier session had cut in its detailed route, ran again from the second pass's
  database, then the final database, views and GDS. ``SIGNOFF PASS iex_tile: 27 passed`` (08:48).
  The make was stopped at 09:13 by mistake, together with another run's, while the top's sign-off
  ran; that sign-off was run again alone at 09:41 (``signoff run signoff/iex_cluster.toml -D
  build=build -D tile_views=build/iex_tile/views --out build/signoff/iex_cluster``):
  ``SIGNOFF FAIL iex_cluster (not signed off): 27 passed; failed: slack, record``. Slack failed
  only ``setup/func/SS``: -5.952 ps from ``u_tile0/e_shamt[44]`` to ``u_tile7/w_shamt[80]``, 3 of
  8,914 endpoints, -13.56 ps in all. Record failed only ``cell_area_um2``: 2570.6 um2 against
  2706.9 um2 in runs/signoff.csv. Hold +15.1 ps at FF, IR 2.012%, power 115.4 mW, DRC 0, mutants
  96.7% (control 90.0%). That is the verdict of the flow of af90c6f on this layout.
* 09:00, a side session on that build's second-pass database (``5_2_eco.odb`` and its SPEF, every
  scene of the ECO): the threshold-voltage flavours of tile 6's and tile 7's clock chains (one
  BUFx6f delay buffer and the BUFx16f leaf buffer each) swapped in place. Clock pins at SS, as
  routed: tiles 0 to 5 289.6 to 294.7 ps, tiles 6 and 7 302.4 and 302.0 ps, so 9.0 ps after the
  mean of the others where the clock tree stage had 14.2 ps. With both delay buffers in RVT the
  two tiles' pins moved 6.6 ps later at SS (2.5 ps at FF) and the worst setup slack went from
  -5.95 to +0.12 ps; with the leaf buffers in RVT as well, 12.3 ps later (4.3 ps at FF), +5.41
  ps, the worst path out of tile 6 +15.6 ps and the worst hold of the two tiles' paths +71.8 ps
  into them and +34.3 ps out of them; with all four in SLVT, 7.0 ps earlier and -12.38 ps.
* 09:02, in a second clone with a copy of the build, at 873e240: ``make signoff``. The first ECO
  pass, now with the clock retune, judged setup on every path of the two tiles. Before its
  repairs the worst of them was a path of the top (``flight_dest[111]_reg`` into
  ``u_tile7/n_wr_dest[27]``, -69.6 ps), which the pass's own repair sizes, so the retune left
  tile 6 in LVT (levels 0,2). The run was stopped at 09:15.
* 09:15, at 1cb6309 (the retune judges setup on the tile-to-tile paths alone): ``make signoff``.
  The retune timed the 25 combinations in about a minute and chose RVT for all four cells (levels
  2,2): tile-to-tile setup +6.03 ps instead of -5.36 ps, the two tiles' hold +34.7 ps
  (``5_2_eco_repair_clock_retune.rpt``). On the first pass's extracted routes: the top's paths
  -0.0 ps at SS (1 endpoint), the row paths +5.6 ps, hold +15.1 ps at FF; tiles 6 and 7 clocked
  at 314.9 and 314.4 ps at SS against 289.9 to 294.6 ps for the others. The second pass then
  stopped at 10:16 with a segmentation fault in ``Resizer::stitchTrees`` under ``UnbufferMove``,
  after it had met RSZ-0074 on net ``_02040_`` and routed that net again; make went on to the
  checks, which failed on the missing top (exit 2).
* 10:25, at ee68c4c (the later passes' setup repair removes no buffer): ``make signoff``. The
  first pass kept its stamp. ``SIGNOFF PASS iex_tile: 27 passed`` again (10:38). The second pass
  met no RSZ-0074, resized 101 cells and swapped pins on 9 (setup +5.6 ps by its estimate, 13
  endpoints under its 15 ps margin), added 7 hold buffers and routed with 0 violations (11:06).
  On its extracted routes: the top's paths -10.5 ps at SS (payload memory read data of lane 3
  into ``u_tile2/n_gate[3]``, 2 endpoints), the row paths +6.4 ps, hold +15.1 ps at FF. The third
  pass found no pin over the slew limit and repaired setup: 22 cells resized (4 up, 18 to SLVT),
  pins swapped on 5, +6.4 ps by its estimate (the row path).
  The third pass's extracted routes read -7.8 ps at SS (payload memory read data of lane 3 into
  ``u_tile2/n_gate[3]``, 1 endpoint; the buffer ``place6757``, which the pass had sized from
  BUFx6f to BUFx12f, now took 99.9 ps with its input wire against 89.5 ps before), and the top's
  sign-off, run by the same make at 11:42, read the same -7.804 ps (``setup/func/SS``, its only
  failing item at that point). That make was stopped at 11:48 after the slack check.
* 11:48, at 45cc001 (a fourth ECO pass, the third pass's steps on its routes to a margin of 20
  ps): ``make signoff``. Only the fourth pass and the stages after it ran. The pass found no pin
  over the slew limit and -7.8 ps of setup, resized 74 cells (26 up, 48 to SLVT), swapped pins on
  15 and routed with 0 violations (12:22). On its extracted routes: the top's paths +7.6 ps at SS,
  the row paths +6.5 ps, hold +14.8 ps at FF on the top's paths and +126.9 ps on the row's, SLVT
  849 of 20,093 cells (4.2%). Tile clock pins at SS: tiles 0 to 5 289.8 to 294.6 ps, tiles 6 and
  7 315.7 and 315.2 ps. ``SIGNOFF PASS iex_tile: 27 passed`` (12:04). At 12:27, while the top's
  views were written, ``signoff run signoff/iex_cluster.toml -D build=build -D
  tile_views=build/iex_tile/views --only placement --record --out build/signoff/record_top``
  renewed the top's area figures in ``runs/signoff.csv`` (cell area 2570.89 um2); that file was
  committed as 171a3d8 and brought into the checkout at 12:29, before the top's sign-off read it.
  ``SIGNOFF PASS iex_cluster: 29 passed`` (12:47; not applicable: lock, frozen, antenna, rebuilt,
  faults). The own checks followed (below); the make ended at 13:26 with exit 2, for the flat
  timing check alone, and printed no level as not signed off.

The top
-------

From the top's sign-off report (build/signoff/iex_cluster/report.json):

* slack: setup +6.521 ps at SS (``u_tile0/e_shamt[44]`` to ``u_tile7/w_shamt[80]``), +160.6 ps
  at TT and +235.4 ps at FF (``ldwb_dest[3]`` to ``u_tile7/n_ld_dest[3]``); hold +15.065 ps at FF
  (``paused_restarted_reg`` to ``paused_reg/SI``), +39.3 ps at SS; shift mode setup +530.0 ps at
  SS, hold +15.1 ps at FF;
* 14,529 cells at synthesis, 20,949 placed, 2,570.9 um2 of standard cells, utilization 64.5% with
  the memories; wire 327,084 um; router violations 0, DRC 0;
* static IR drop 2.011%, power 115.4 mW (the payload memories 102.2 mW at their Liberty power),
  clock skew 36.9 ps, port skew 25.0 ps;
* bench: 4,000 results per 1,000 cycles, latency 7 cycles (spread 0), 1,000 dependent narrow
  adds per 1,000 cycles; coverage 100% of lines and branches; mutants 96.7% (29 of 30), control
  90.0% (18 of 20); gate-level runs of the synthesized and final netlists pass (24 items).

The tile
--------

``SIGNOFF PASS iex_tile: 27 passed`` in each ``make signoff`` of this build (08:48, 09:39 in the run of
1cb6309, 10:38 and 12:04), the same layout as signoff_clean_l. From its report: setup at SS
+1.393 ps, hold at FF +0.830 ps (shift +2.7 ps), 24,493 cells at synthesis, 25,938 placed,
utilization 53.66%, router violations 0, DRC 0, static IR drop 0.597%, power 10.29 mW over 2,386
ns (24.54 nJ), clock skew 36.2 ps, coverage 100% of lines and branches, mutants 93.3% (28 of 30),
control 90.0% (18 of 20).

Own checks
----------

``make checks`` within that ``make signoff`` (12:47 to 13:26), on the final databases and
netlists of both levels:

* flat-timing: FAIL. SS: tile-to-tile setup +34.3 ps and hold +262.7 ps over 32 pairs of tiles;
  the whole cluster -114.5 ps of setup at ``u_tile7/g_lane[1].u_lane.ex_sel_rr[13]_reg/D``, hold
  +24.5 ps; hclk setup +681.6 ps, hold +41.0 ps. FF: tile-to-tile setup +464.3 ps and hold
  +137.7 ps over 33 pairs; the whole cluster setup +156.3 ps, hold +8.1 ps at
  ``u_tile0/load_data[0]_reg/SI``; hclk setup +901.3 ps, hold +15.4 ps. 16 SPEF warnings at each
  corner. The miss is the one that ``signoff/pending`` lists.
* row-nets: PASS, 3,588 tile-to-tile nets routed, each in its own channel, 3,612 facing pairs 0
  tracks apart, channels 4.032 um.
* skew: PASS. SS: 67.2 ps over all 12,592 tile registers (limit 100, target 40), 67.2 ps with the
  top's flip-flops, 123.2 ps with the payload memories (not judged); mean insertion of tiles 0 to
  5 509.3 to 514.3 ps, tiles 6 and 7 537.3 and 536.8 ps, the top 509.2 ps. FF: 42.2 ps, 50.8 ps
  and 92.0 ps.
* utilization: PASS, the tile 50.20% placed and 53.66% routed (limit 54%).
* slvt: PASS, tile 4.22%, top 4.05%, flat 4.21% of 228,453 cells (limit 28%).
* ir-top: PASS, VDD 1.52% and VSS 0.92% with each memory at 2 mW (limit 2.2%).
* ir-split: PASS, 0.597% + 2.011% = 2.609% (limit 3%).
* x-reset: PASS on the RTL and on the top's synthesized netlist, 84 control samples after reset,
  0 errors.
* scan: PASS on the final netlists: tile chains of 393 to 394 flops, 256 bits; top chains 0 to 3
  of 3,144 to 3,152 flops through the eight tiles, chain 4 of 1,975 flops and chain 5 of 66, 384
  bits; 0 errors.
* bench-figures: PASS, all 8 replay cases seen in passing runs, 12 bench logs.
