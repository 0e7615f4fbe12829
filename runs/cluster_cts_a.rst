cluster_cts_a: scan, placement repair and clock trees of the top
================================================================

Flow: ``make cluster-cts`` against the placed tile's views (tile_place_b era), 4 threads.

Scan. All 2,040 top flops are SDFHx1. Chain 4 (``clk``) holds 1,993 flops and chain 5
(``hclk``) 47, stitched after global placement with the six synchronizers leading their
chains, so no chain ends on a synchronizer's first stage and no chain mixes clocks.

Placement repair (ideal clocks). The DS path into the far tiles now meets (+12.8 ps, from
``ds_forward`` to ``u_tile2/n_gate[3]``), against -48.5 ps at cluster_place_a. The row paths
(-1422 ps) are the function-false arc through the tile views that the tile RTL has since
removed.

Clock trees. The tiles' and memories' clock pins come off ``clk``; a binary tree of equal
branches drives the eight tile pins; each strip's registers hang on a tap at its middle with
the stock builder below it; delay buffers at the early roots match the top's registers to a
tile's registers (pin arrival plus the tile's own insertion from its Liberty view).

::

   func_SS: tile clock pins 599.7 to 602.7 ps, skew 3.1 ps
   func_SS: tile registers at 660.6 ps (pins 600.3 + own insertion 60.3), top's clk registers at 660.2 ps
   func_FF: tile registers at 383.7 ps, top's clk registers at 367.5 ps, difference -16.2 ps

A first try with one register tree put its leaves 200 to 320 um across the tiles to the south
strip and ran out of hold buffers (RSZ-0060 after 4,452 buffers, -63.6 ps left).

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after repair
   * - SS setup, top paths
     - -147.5 ps
     - -147.5 ps
   * - hold, all scenes
     - -122.6 ps, 819 endpoints
     - +3.9 ps (3,288 hold buffers)
   * - cells of the top
     - 17,737
     - 20,962

Diagnosis. The placed tile's clock pin loads 518 fF in its view, so the leaves over the tiles
are slow and everything else is delayed to match: 660 ps of insertion at SS, of which the 5%
derates take about 65 ps from every path between the strips and the tiles. The tile's own tree
(tile_cts_a) will replace that pin load. ``repair_timing -setup`` made no move because its
list started with the 1,212 row endpoints; the row inputs are now taken off their nets for the
repair.

Unchecked here: everything on routed parasitics; the top uses the placed tile's views.
