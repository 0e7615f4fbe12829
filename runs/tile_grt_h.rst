tile_grt_h: the word sign from a two-level carry of its own, to global route
============================================================================

Flow: ``make tile-grt BACKEND_THREADS=3 NUM_THREADS=3 TILE_ROUTE_WNS_FLOOR=-1000``, the RTL of
run tile_grt_f with this change (the commit that adds this record), constraints unchanged. The
comparison is run tile_grt_f.

Cause. Tile 3 sent bit 31 of its full sum, whose carry comes from the eight-pair lookahead tree
(three levels) after the last pair from tile 0 has arrived. In run tile_grt_f that path took
297 ps and left the ``word_sign`` chain 52 ps short at 60 ps a pitch.

Change. Byte 3 has only three lower bytes, so each tile joins the pairs of its three nearest
hops and the carry in, in two levels of its own, and sends the bit 7 that this carry selects
on hop 0. Only the hop from byte 3 is ever picked, and the eight-pair tree still forms every
tile's own full sum.

::

   tile_grt_f  budget: w_look to e_word_sign takes 297.0 ps
   tile_grt_h  budget: w_look to e_word_sign takes 254.3 ps
   tile_grt_h  budget: word_sign departs by 296.0 ps, accepted until 720.7 ps
   tile_grt_h  report: setup at SS WNS -195.4 ps, TNS -20799.0 ps

Result. The path through tile 3 is 43 ps shorter. With the lookahead departing at 137 ps and
passing at 61 ps a pitch, the word sign leaves tile 3 at 519 ps instead of 577 ps, and the chain
misses by 13 ps at 60 ps a pitch instead of 52 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - F, global route
     - H, global route
   * - SS setup WNS
     - -222.8 ps
     - -195.4 ps
   * - SS setup TNS
     - -32.7 ns
     - -20.8 ns
   * - hold SS / FF
     - -8.6 / -47.5 ps
     - -21.1 / -53.0 ps
   * - utilization
     - 55.3% of 5,690.4 um2
     - 55.2% of 5,696.8 um2
   * - cells
     - 26,529
     - 26,560
   * - SLVT share
     - 22.1%
     - 17.9%
   * - global route overflow
     - 0
     - 0
   * - ``word_sign`` departure
     - 577 ps
     - 519 ps
   * - ``word_sign`` margin at 60 ps
     - -52 ps
     - -13 ps
   * - worst path
     - ``w_shamt[69]`` to ``early_results[9]_reg``
     - ``w_shamt[10]`` to ``early_results[2]_reg``

The other figures moved as much without any change of their RTL, so they show the noise of one
run rather than this change. Hold repair inserted 141 hold buffers at the tree against 735 in
F, and ``look`` is accepted until 536 ps against 611 ps, because hold repair put an HB4xp67
delay cell (148 ps at SS) inside its tree. ``gate_sign`` is accepted until 503 ps against
424 ps, and ``add_carry`` until 666 ps against 730 ps. At FF the inputs miss hold by -53.1 ps
(``e_cmp``), -40.6 ps (``w_add_sign``), -35.5 ps (``w_word_sign``) and -16.0 ps
(``w_shamt``).

Flat row, with the method of run tile_grt_f (this run's tile after its tree, placement-estimated
parasitics, the top's synthesized netlist with an ideal clock):

::

   SS  tile-to-tile setup  -3.0 ps, hold 244.3 ps over 25 pairs of tiles
   FF  tile-to-tile setup 456.3 ps, hold 132.6 ps over 24 pairs of tiles

   setup SS  u_tile0 -> u_tile4  116.9 ps (F 90.7)    u_tile0 -> u_tile7   -3.0 ps (F -35.9)
             u_tile1 -> u_tile7   83.2 ps (F 76.6)    u_tile7 -> u_tile0  154.1 ps (F 108.4)

The worst flat path is still the shift amount from tile 0 into tile 7, now of lane 0, and its
gain of 33 ps comes from placement, since its RTL is that of run tile_grt_f.

Also run on this RTL: both benches pass, and dropping the carry in from the new tree fails the
top's bench.
