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
met setup by 26.8 ps. The global route of this run is 48 ps worse on the load write-back inputs
into tile 0 than cluster_route_g's, from a clock tree stage that was 1.7 ps better. The cause is
not found yet. The delay buffers of tiles 6 and 7 move the tiles' mean clock by about 3.7 ps,
which does not explain it, and the grid's geometry is unchanged (only the VDD feed points
moved). The make signoff floor lets detailed routing start regardless, and the ECO repairs on
the routes.

Not reached
-----------

The session that started the run ends before the run can: the tile's detailed routing took about
two hours in tile_route_j, its two ECO passes about an hour, and the top's ECO, both sign-off
runs and the own checks about two hours more. No verdict line, own check or wall time of the
whole run exists yet. The build folder keeps every finished stage, and each stage is stamped by
the content of its inputs, so ``make signoff`` in the same clone goes on from the last finished
stage; a run resumed that way is one build of one commit but not one uninterrupted run, and its
record must say so.
