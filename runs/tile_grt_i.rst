tile_grt_i: hop arrivals, hold trim and one buffer a pitch, to global route
============================================================================

Flow: ``make tile-grt BACKEND_THREADS=6 NUM_THREADS=6 TILE_ROUTE_WNS_FLOOR=-1000`` on the RTL of
run tile_grt_h, in two variants. The comparison is run tile_grt_h.

Cause. In run tile_grt_h every hop of a bus took the arrival of its farthest capture, so a
tile's own hop-0 paths were timed as if the crossing had passed six tiles. The routed tile of run
tile_route_b also showed that hold repair pads shared branches for the worst of their endpoints:
the write address ``n_wr_dest[3]`` reached a register-file entry through three HB4xp67 delay
cells, 457 ps at SS, while the fast corner kept 31 to 159 ps of hold slack through them. And a
crossing passed each tile through two buffers, an input buffer that drove the wire across the
tile and an output buffer that drove the channel.

Changes.

* Variant A: each hop of a bus gets its own arrival, departure plus 60 ps for every tile passed
  and 5 ps for the first channel. After the last hold repair, every delay cell on a failing setup
  path goes down to the fastest hold cell that keeps 15 ps of hold slack at every scene
  (``trim_hold_padding``).
* Variant B: a hop that passes a tile keeps only its output buffer. The input buffer, and the
  synthesis and placement buffers between it and the output buffer, come out by hand, because
  ``remove_buffers`` keeps some of the buffers named to it and all port buffers. A crossing input
  is driven by the neighbour's BUFx6f and a crossing output drives 13 fF (61 um of M4 or M5 and
  two buffer pins). The pitch in the budgets falls to 40 ps, and a feedthrough may take 40 ps
  and 20 ps for the driving cell that the tile's own timing adds at its input.

::

   A  hold trim: 169 delay cells on failing setup paths, 38 swapped for faster cells,
      3451.0 ps of setup slack gained in all
   B  ports: 864 buffers removed on 432 passing hops
   B  feedthrough: w_shamt to e_shamt, 72 paths, worst 49.3 ps
   B  hold trim: 83 delay cells on failing setup paths, 11 swapped for faster cells
   B  report: setup at SS WNS -48.7 ps, TNS -4052.2 ps

.. list-table::
   :header-rows: 1

   * - figure
     - H, global route
     - I-A, global route
     - I-B, global route
   * - SS setup WNS
     - -195.4 ps
     - -169.3 ps
     - -48.7 ps
   * - SS setup TNS
     - -20.8 ns
     - -14.8 ns
     - -4.1 ns
   * - hold SS / FF
     - -21.1 / -53.0 ps
     - -19.1 / -56.0 ps
     - -5.9 / -44.2 ps
   * - utilization
     - 55.2%
     - 55.1%
     - 53.9%
   * - cells
     - 26,560
     - 26,503
     - 26,002
   * - SLVT share
     - 17.9%
     - 19.9%
     - 12.8%
   * - crossing feedthrough in the tile
     - 58 to 61 ps (5 fF)
     - 58 to 61 ps (5 fF)
     - 46 to 49 ps (13 fF)
   * - worst path
     - ``w_shamt[10]`` to ``early_results[2]_reg``
     - ``w_shamt[39]`` to ``early_results[2]_reg``
     - ``n_ld_data[13]`` to ``load_data[13]_reg``

Result. The hop arrivals alone changed little, because the misses of run tile_grt_h were real
at the farthest position. With case analysis on each of the eight straps (variant A, placement
parasitics on its global-route database), positions 0 to 4 closed their crossings and
positions 5 to 7 kept them: at position 7 ``shamt`` -144.2 ps, ``add_sign`` -116.7 ps,
``word_sign`` -100.6 ps and ``shift_lo`` -67.4 ps, the same as the run with a free strap. So
timing every position separately, as a mode of its own, would not remove these misses, and the
flow keeps the free strap. The hold trim took the write-address path from -165.5 ps to -15.0 ps.

One buffer a pitch removed the misses of the crossing chains at the budgets of run tile_grt_h.
Utilization fell by 1.2 points with the 864 buffers. The worst paths left at global route
were:

* ``n_ld_data`` into ``load_data``, -48.7 ps: three HB4xp67 delay cells (381 ps at SS) on a
  single-load path, for the -80 ps minimum input delay.
* ``w_word_sign`` hop 3 into the flags, -36.5 ps, and ``w_shamt`` hop 6 into the one-cycle
  results, -36.4 ps, at departures of 615 ps and 355 ps that the tile now beats by 117 ps and
  33 ps (``look`` departs at 165 ps and tile 3 forms its word sign 222 ps after the pairs).
* ``s_result`` out of its registers, -21.9 ps, against a departure of 150 ps.
* three feedthroughs at -10.9 ps, where the reference register's clock had moved 17 ps from the
  mean that the bound was computed from.

These set the budgets of the next run (doc/plan.rst, section Budgets): departures from this
run's measurement, the north inputs at -40 ps for hold, the results at 400 ps and 20 ps for
the driving cell. Neither variant was routed.
