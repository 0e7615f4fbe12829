tile_grt_g: the shift amount sent decoded from byte 0, to global route
=====================================================================

Flow: ``make tile-grt BACKEND_THREADS=3 NUM_THREADS=3 TILE_ROUTE_WNS_FLOOR=-1000``, RTL of
commit c993092, constraints unchanged from run tile_grt_f. The comparison is run tile_grt_f.

Cause. In run tile_grt_f the capturing shift slice picked the binary amount from its hop and
then decoded it. The worst path of the tile was that amount, through the hop select (98 ps),
two buffers for its fanout (91 ps) and the byte and bit selects.

Change. Byte 0 decodes its amount, with bit 5 cleared for the 32-bit forms, into a one-hot byte
shift and a one-hot bit shift, and the ``shamt`` bus carries those 16 lines a hop instead of 6.
The capturing slice picks them by position and uses them as AND-OR selects. The east and west
edges grow to 656 pin pairs, which fill the edge up to 63.9 um, and synthesis grows by 130
cells, so the core grows to 5,780.9 um2.

Result. The capture gains 38 ps, and the decoder costs byte 0 60 ps, so the chain loses 22 ps.
The tile's WNS improves only because the budgets keep the departure at 355 ps, which byte 0
now misses.

::

   tile_grt_f  budget: shamt departs by 329.0 ps, accepted until 548.3 ps
   tile_grt_g  budget: shamt departs by 388.7 ps, accepted until 586.2 ps
   tile_grt_g  report: worst reg2out: g_lane[0].u_lane.ex_sel_ex1[16]_reg/QN -> e_shamt[2], slack -43.7 ps

In byte 0 the decoder (AND3x1, 58 ps) sits behind the two buffers that the bypass output
already needs for its fanout (74 ps), so it adds to the departure in full. At the capture each
one-hot line still drives the selects of every result bit, and still needs two buffers (66 ps)
after the hop select (110 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - F, global route
     - G, global route
   * - SS setup WNS
     - -222.8 ps
     - -183.7 ps
   * - SS setup TNS
     - -32.7 ns
     - -34.3 ns
   * - hold SS / FF
     - -8.6 / -47.5 ps
     - -35.8 / -63.6 ps
   * - utilization
     - 55.3% of 5,690.4 um2
     - 55.7% of 5,780.9 um2
   * - cells
     - 26,529
     - 26,718
   * - SLVT share
     - 22.1%
     - 24.4%
   * - ``shamt`` pitch
     - 66.0 ps
     - 66.6 ps
   * - ``shamt`` margin at 60 ps
     - -176 ps
     - -198 ps

The change was taken back with this record. A decoder that gains needs its own copy of the
amount's bypass, ahead of the fanout buffers, and a capture whose selects load less, and it
still pays 140 pin pairs on each side. Not done: the flat row and the hold causes of this run.
