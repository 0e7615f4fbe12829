signoff_clean_a: make signoff from a clean checkout of commit 8d1832c
=====================================================================

Command: ``make signoff`` in a fresh clone of commit 8d1832c, with ``build/`` a link to an empty
folder under /var/cache, an empty ``build/signoff``, and the pinned thread counts (tile 8, top 6).
Every line of make's output was stamped with the time. The run started on 24 December 2026 at
14:24:11 UTC.

This is the first run of the new ``make signoff``. It builds the top against the tile's stand-in
views while the tile routes, and signs the tile off while the top's ECO runs. The commit holds
the locked limits with the -2.98 mW memory adder, the top's clock plan that clocks tiles 6 and 7
15 ps later from the clock tree stage, and the VDD bump rows 5 um south of the VSS rows. A first
start from commit df70a4b stopped at once on the row-end check, which read the tile's netlist
before the tile's synthesis had written it when both levels ran at once. Commit 8d1832c makes
the check wait for that netlist.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - tile (8 threads)
     - top (6 threads)
   * - synthesis
     - 14:24:12 to 14:24:30
     - 14:24:12 to 14:24:24
   * - floorplan, grid, placement
     - to 14:26:40
     - 14:29:08 to 14:33:06, after the stand-in views (14:27:51 to 14:29:08)
   * - clock tree and repair
     - to 14:27:51
     - to 14:42:25
   * - global route
     - to 14:30:22
     - from 14:42:26
   * - detailed route
     - from 14:30:23 (618 violations after the third pass at 15:32)
     - from 15:12:25

Figures so far
--------------

The tile repeats the earlier runs at the same thread count. Its floorplan read the same 24,493
synthesized cells and 1,574 scan flops as tile_route_l, and its global route read setup at SS
-10.5 ps (TNS -78.6 ps) and hold at FF -13.4 ps, as tile_route_j's did. The top's clock tree
stage placed one BUFx6f in front of the leaf buffer of each of tiles 6 and 7:

::

    clock: u_tile6 15.0 ps after the other tiles, 1 delay buffers, target 15.0 ps
    clock: u_tile7 14.0 ps after the other tiles, 1 delay buffers, target 15.0 ps

Against the stand-in views the top's own paths read, from its reports (``*.summary.txt``):

.. list-table::
   :header-rows: 1

   * - stage
     - signoff_clean_a, setup at SS
     - cluster_route_g, setup at SS
   * - clock tree and repair
     - -22.1 ps at u_tile0/n_ld_valid[0], 11 endpoints failing
     - -23.8 ps at the same pin, 30 endpoints failing
   * - global route
     - -61.6 ps at u_tile0/n_ld_dest[1] from ldwb_dest[1], 95 endpoints failing
     - -13.6 ps at u_tile7/n_ld_valid[1], 15 endpoints failing

Hold at global route was +6.9 ps at SS and +3.6 ps at FF on the top's paths, and the row paths
met setup by 26.8 ps. The make signoff floor lets detailed routing start regardless, and the ECO
repairs on the routes.

Cause of the global route's -61.6 ps
------------------------------------

Read from this run's reports and databases after the run was stopped. The worst path starts
at ``ldwb_dest[1]``, 560 ps after the mean clock arrival at the registers, and ends in tile 0:

::

    733.0  733.0   clock network delay (propagated)
    560.0 1293.0 v input external delay
    ...
           1466.2 v u_tile0/n_ld_dest[1] (iex_tile)
    411.7 1522.7   clock network delay (propagated)        (capture, u_tile0/clk)
    -88.1 1404.6   library setup time
           -61.6   slack (VIOLATED)

The wire and buffers from the pin to tile 0 take 173 ps, as in cluster_route_g. The budget was
lost in the clock. Two faults add up (``5_1_grt_clock.rpt``, ``5_1_grt.log``):

* The insertion match on the global routes climbed. It aims every group of registers at the
  latest group, and the target followed the latest group after each step. One delay buffer is
  about 15 ps, and each group ended 8 to 12 ps short of the one buffered before it, so the three
  groups passed each other one buffer at a time. It added 38 buffers, and the mean register
  clock went from 531 ps to 701 ps (cluster_route_g: 7 buffers).
* The router put 101 um of the tile tree's trunk net ``clock_tile_l4_0_net`` on M2, from the
  tree's root to the east half of the row, where cluster_route_g's trunk is on M6. Tiles 4 to 7
  were clocked 52 ps after tiles 0 to 3 (14.6 ps apart at the clock stage), so tile 0 captures
  about 30 ps before the mean. The guides of the tree's other nets are on M4 to M6. The router
  does not hold this tree, which the clock stage builds itself, to the clock layers.

The fixes (commit 7f363d7) were tried on this run's own clock tree database, each with only the
stage that changed:

.. list-table::
   :header-rows: 1

   * - global route of signoff_clean_a's clock tree
     - delay buffers
     - trunk on M2 and M3
     - tile clock pins at SS
     - own paths, setup at SS
   * - as run
     - 38
     - 130 um
     - 439.0 to 505.9 ps
     - -61.6 ps, 95 endpoints
   * - the match keeps its first target
     - 9
     - 130 um
     - 303.0 to 369.9 ps
     - -26.0 ps, 12 endpoints
   * - M2 and M3 in the channel at 10% (first global route only)
     - not run
     - 0 um, on M4 to M6
     - not run
     - not run

The first fix keeps the target at the latest group of the first reading and buffers a group
only while it is short by more than half a buffer. The second takes 90% of M2 and M3 out of the
4 um channel over the tile row for the router, which leaves the buffers there their pin access.
That global route had no overflow and 2% more wire. Both are in the next clean run.

Not reached
-----------

The session that started the run ends before the run can: the tile's detailed routing took about
two hours in tile_route_j, its two ECO passes about an hour, and the top's ECO, both sign-off
runs and the own checks about two hours more. No verdict line, own check or wall time of the
whole run exists yet. The build folder keeps every finished stage, and each stage is stamped by
the content of its inputs, so ``make signoff`` in the same clone goes on from the last finished
stage; a run resumed that way is one build of one commit but not one uninterrupted run, and its
record must say so.
