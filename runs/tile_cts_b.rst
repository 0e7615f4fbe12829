tile_cts_b: the tile at 112 registers through its clock tree
============================================================

Flow: ``make BUILD=build/tile112 build/tile112/iex_tile/4_cts.odb`` at the landed RTL
(``PREG_COUNT`` 112, the compare, shift and narrow add on the ungated operand), with the flow
scripts of the commit "Take the tile and the top through clock-tree synthesis", 4 to 6 threads.
It is the first run of the current RTL past placement; tile_cts_a ran the 128-register RTL.

Synthesis gave 24,158 cells and 2,640 um2, so the core is 47.628 x 119.070 um (2,640 x 1.16 /
0.54, 1:2.5).

.. list-table::
   :header-rows: 1

   * - figure
     - global placement
     - after SLVT rounds
     - after the tree and hold repair
   * - utilization
     - 50.9%
     - 50.9%
     - 56.7%
   * - cells
     - 24,456
     - 24,456
     - 27,940
   * - SLVT share
     - 0%
     - 7.7%
     - 7.9%
   * - SS setup WNS
     - -188.4 ps
     - -129.3 ps
     - -129.2 ps
   * - SS setup TNS
     - -19.2 ns
     - -10.4 ns
     - -27.2 ns
   * - hold SS / FF
     - -68.7 / -81.1 ps
     - -68.7 / -81.1 ps
     - -19.1 / -51.0 ps

Clock insertion is 240.6 ps at SS and 134.1 ps at FF.

::

   in2out   w_add_carry[0] -> e_add_sign[0]        -129.2 ps
   in2reg   n_ex_sel[19] -> ex_sel_rr[1]_reg/D     -128.0 ps
   reg2out  early_results[5]_reg -> w_shift_hi[61] -125.5 ps
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Feedthrough delay, input pin to output pin at SS, worst of each crossing after the tree:

.. list-table::
   :header-rows: 1

   * - crossing
     - ps
     - through
   * - ``cmp``, ``look``, ``shift_hi``, ``shift_lo``
     - 59 to 68
     - port buffers only
   * - ``gate_sign``
     - 112
     - byte-1 position select
   * - ``word_sign``
     - 131
     - byte-3 position select
   * - ``add_sign``
     - 146
     - byte-1 position select, and the eight early-result bits of the tile
   * - ``shamt``
     - 149
     - byte-0 position select, and the shift slice

Diagnosis. The path from ``w_add_carry`` to ``e_add_sign`` in tile 1 takes 183 ps (an AOI21,
an AND2 and two AO21 between the port buffers) against the 90 ps that the plan's split gives
it. The crossings with a position select take twice a plain crossing, because the select sits
with the logic that also loads the input. Six pitches of ``add_sign`` at 146 ps cannot meet the
one-cycle loop. The same RTL change as for the carry applies: since the top now ties each
crossing's west input at its starting byte, each select can become an OR of the west input
with the starting byte's own bit, and the input can be buffered for the feedthrough apart from
its loads in the tile. The tile's port budgets must then be derived again from these measured
delays and judged by the flat loop. Hold repair for the -80 ps minimum input delays again takes
the tile over 54%.

This run was not routed.
