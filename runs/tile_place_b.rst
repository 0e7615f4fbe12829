tile_place_b: placement with scan chains and a buffered scan enable
===================================================================

Flow: ``make tile-place``, ``PREG_COUNT`` 128, 4 threads. Every flop is swapped to SDFHx1 and
stitched into four chains of 404 flops by location, each ending in a DLLx1 lockup latch at
``e_scan``.

.. list-table::
   :header-rows: 1

   * - figure
     - tile_place_a
     - tile_place_b
   * - cells after synthesis
     - 25,947
     - 26,016
   * - utilization
     - 49.3%
     - 49.8%
   * - SS setup WNS
     - -1774 ps
     - -386 ps
   * - SS setup TNS
     - -1130.5 ns
     - -253.6 ns
   * - hold SS / FF
     - -88 / -90 ps
     - -69 / -81 ps

::

   reg2out  s_result[1]_reg -> e_add_carry[1]     -376.8 ps
   in2out   w_look[24] -> e_word_sign[1]          -234.5 ps
   in2out   pure feedthroughs                      -52 to -65 ps

The worst paths are the narrow add (a ripple of five MAJ gates from the bypass to the carry out),
the EX2 lookahead combine, which ABC folded into a chain, and the feedthroughs, where an input
buffer and an output buffer alone take about 97 ps against the 50 ps of the tile's budget.

Decision: restructure the adders and trees in the RTL before any flow tuning (tile_place_c).
