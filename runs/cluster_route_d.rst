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

ECO, final database and GDS
---------------------------

``make ... cluster-gds cluster-views`` with the same variables, after the tile of run
tile_route_d was copied to ``build/tile_routed`` (its views and GDS). The abstract check found
the stand-in and the routed abstracts equal (1,387 pins and obstructions) and denied the copy
with one pin moved. The ECO stage (hold repair, flow of commit d1a5ab9), against the routed
tile's views at SS, FF and TT: 31 hold buffers, 62 nets routed again, zero violations after the
6th pass (21 minutes, peak 19.1 GB); extracted: own paths setup -58.0 ps at SS (28 endpoints),
row paths -1.7 ps (1 endpoint), hold met at every corner (worst +5.2 ps at FF); clock match on
the extracted routes: tile registers at 626.5 ps, the top's clk registers at 621.5 ps at SS.
The first GDS attempt stopped because KLayout read the abstract check's moved-pin copy beside
the DEF as a second ``iex_tile``; the copy now sits in a folder of its own.

The routed top (``runs/cluster_route_d.png``, drawn by ``flow/common/layout_picture.py`` from
``6_final.def`` with the tile's abstract; north at the top): the four payload memories on the
north edge, the eight tiles in the row, and the north and south strips.

Sign-off
--------

``signoff run signoff/iex_cluster.toml -D build=build -D tile_views=build/tile_routed --out
build/signoff/iex_cluster`` (signoff 1.6d): ``SIGNOFF FAIL iex_cluster (not signed off): 21
passed; failed: structure, crossings, drc, lvs; open: ir, slack, electrical, levels, record``.

- passed: lock, placement, size, grid, equiv, design, rtl, parasitics, corners, macros, bench,
  coverage, gatesim, power (123.9 mW, of which 110.3 mW in the tiles and memories), routing,
  clocks, constrained, exceptions, sdc, mutants, goals.
- failed only on pending rows under which nothing fails any more: structure (the 31 unread AHB
  inputs are now listed), crossings, drc (deck on 168 of 836 windows, no violation judged;
  175,569 markers in rules that stock blocks break too) and lvs (connectivity traced from the
  GDS, the tile traced to its pins); the rows are removed.
- open: slack, own paths setup -71.5 ps at SS (``ldwb_valid[1]`` to ``u_tile0/n_ld_valid[1]``,
  36 endpoints), hold +5.2 ps at FF; electrical, 1 pin (``wire4789/A``, 0.493 ns); ir, VDD
  3.67% (25.7 mV) and VSS 6.51% (45.6 mV), both at ``clock_payload_1`` (246.5, 181) um beside
  the lane 2 memory on the north edge (7.32% and 190.9% in cluster_route_b); levels (the tile's
  run is OPEN); record (figures of cluster_route_b; renewed with ``--record``).

Own checks (``make checks``): flat-timing passes (tile to tile at SS setup +23.1 ps, hold
+206.9 ps; at FF hold +96.4 ps); row-nets passes (3,588 tile-to-tile nets, 3,612 facing pairs 0
tracks apart, channels 4.032 um); utilization, SLVT (tile 6.91%, top 6.87%) and X after reset
pass; skew fails, 128.0 ps at SS and 101.2 ps at FF against 100 ps, with tile means 668.3 to
692.4 ps and the top's own registers at 672.7 ps; ir-split fails, 0.559% plus 6.514% against
3%.

What it decided: the two-cut stacks fix the top's routing. The remaining top misses are the
load write-back inputs to the far tiles (setup), a weak rail segment beside the payload
memories (IR) and the spread of clock arrival between the west and east tiles (skew).

``make check-scan`` on the final netlists passes: the tile's four chains (393 and 394 flops and
a lockup latch each, 256 bits, 0 errors) and the top's six (chains 0 to 3 through the eight
tiles, 3,144 to 3,152 flops; chain 4 on clk, 1,961 flops; chain 5 on hclk, 47 flops; 384 bits,
0 errors), where cluster_route_b read X at ``scan_out[5]``. ``make check-bench-figures`` passes
on this run's sign-off report (4,000 results per 1,000 cycles, latency 7, all 8 replay cases).
