tile_grt_f: the start-byte crossings on nearest-first buses, to global route
===========================================================================

Flow: ``make tile-grt BACKEND_THREADS=3 NUM_THREADS=3 TILE_ROUTE_WNS_FLOOR=-1000`` from a clean
build, RTL of commit 5c4d028 and constraints of commit a5d68f5. The comparison is variant E of
runs/tile_grt_e.rst, the same flow on the RTL before the buses.

Cause. ``add_sign``, ``gate_sign``, ``shamt`` and ``word_sign`` started in one byte and ORed that
byte's bit onto a wire that passed every tile. Synthesis mapped the OR as an inverter shared with
the tile's own logic and a NAND2, and the NAND2 sat near the logic, away from both pins, so each
passing tile cost 113 to 163 ps against 60 ps for a crossing through port buffers. None of the
four chains fitted the period.

Fix. The four crossings are now buses, nearest byte first, like ``shift_lo`` and ``look``. Each
tile drives its own bit on hop 0 and passes hop h on as hop h + 1, and the capturing tile picks
the hop from the starting byte by its decoded position. The east and west edges grow from 372 to
516 pin pairs, and the place stage puts a branch buffer behind every hop input that also feeds
the select (436 branch buffers).

::

   pins: 516 east and west pairs on M4 from y 1.020 to 50.460 um
   feedthrough: w_add_sign to e_add_sign, 20 paths, worst 64.2 ps
   feedthrough: w_gate_sign to e_gate_sign, 40 paths, worst 64.9 ps
   feedthrough: w_shamt to e_shamt, 72 paths, worst 66.0 ps
   feedthrough: w_word_sign to e_word_sign, 12 paths, worst 61.1 ps
   feedthrough: 0 hold buffers on port-to-port paths
   report: setup at SS WNS -222.8 ps, TNS -32723.9 ps
   report: worst in2reg: w_shamt[69] -> early_results[9]_reg/D, slack -222.8 ps

Every pitch is now a port buffer pair, but the tile's own WNS is worse, because each capture
pays for its select. The worst path takes the shift amount through the branch buffer, an
INV, OR4, AND4 and NAND2 for the select (98 ps), two placement buffers for the amount's fanout
(91 ps) and the shift slice, into a one-cycle result register whose clock arrives 47 ps before
the mean:

::

   w_shamt[69] (in)                    995.2
   feedthrough_branch_867323/Y        1044.2   BUFx2_ASAP7_75t_SL
   _33320_/Y .. _33328_/Y             1142.2   INVx1, OR4x1, AND4x1, NAND2x1
   place3898/Y, place3896/Y           1233.1   BUFx2_ASAP7_75t_SL x 2
   early_results[9]_reg/D             1510.1   required 1287.3, slack -222.8

``gate_sign`` lost most (accepted until 424 ps against 610 ps after E's tree). Its last hop
passes nowhere, so its input net is none of the crossing nets that the place stage keeps from
repair, and hold repair put an HB4xp67 delay cell on the input and another behind the select,
248 ps at SS together. ``add_sign`` loses 75 ps to its select (AO222x2 and NOR2), which in
turn shrinks E's FF hold miss on ``w_add_sign`` from -63.2 ps to -36.4 ps. At FF the inputs
now miss hold by -47.5 ps (``e_cmp``), -36.4 ps (``w_add_sign``), -36.3 ps (``w_word_sign``)
and -5.1 ps (``w_shamt``), each into the one-cycle or full result registers.

.. list-table::
   :header-rows: 1

   * - figure
     - E, global route
     - F, global route
   * - SS setup WNS
     - -118.6 ps
     - -222.8 ps
   * - SS setup TNS
     - -16.6 ns
     - -32.7 ns
   * - hold SS / FF
     - -38.9 / -63.2 ps
     - -8.6 / -47.5 ps
   * - utilization
     - 54.5%
     - 55.3%
   * - cells
     - 26,137
     - 26,529
   * - SLVT share
     - 18.1%
     - 22.1%
   * - global route overflow
     - 0
     - 0
   * - worst path
     - ``w_shamt[9]`` to ``early_results[14]_reg``
     - ``w_shamt[69]`` to ``early_results[9]_reg``
   * - worst FF hold
     - ``w_add_sign`` into the one-cycle results
     - ``e_cmp`` into the one-cycle results (``w_add_sign`` -36.4 ps)

Feedthrough delay a pitch, worst of each crossing at SS. E's record gives only its worst
feedthrough (``w_shamt[5]`` to ``e_shamt[5]``, 102.7 ps over the 60 ps bound), so the first
column is variant D of the same record, which differs from E only in hold padding.

.. list-table::
   :header-rows: 1

   * - crossing
     - D, global route
     - F, global route
   * - ``add_sign``
     - 119.8 ps
     - 64.2 ps
   * - ``gate_sign``
     - 118.4 ps
     - 64.9 ps
   * - ``shamt``
     - 145.5 ps (E 162.7 ps)
     - 66.0 ps
   * - ``word_sign``
     - 113.9 ps
     - 61.1 ps
   * - plain crossings
     - 61.6 to 65.1 ps
     - 62.0 to 65.4 ps

The budget lines of this run, with the margins derived from them, are in doc/plan.rst (section
Budgets). At the measured pitch the four bus chains gain 157 to 305 ps over E. At the 60 ps of
the budgets ``word_sign`` gains 59 ps and the other three lose 91 to 201 ps to the select and,
for ``gate_sign``, the padding.

Flat row. As for E, we timed eight copies of this run's tile after its tree, with
placement-estimated parasitics (``checks/placed_views.tcl``), under the top's synthesized netlist
and its functional constraints read without port drivers, so that the clock reaches every tile's
``clk`` pin ideally, in an sta session of our own without the top's parasitics. The 40 ps skew
target between tiles is not in these figures.

::

   SS  tile-to-tile setup  -35.9 ps, hold 222.0 ps over 20 pairs of tiles
   FF  tile-to-tile setup 441.1 ps, hold 123.3 ps over 19 pairs of tiles

   setup SS  u_tile0 -> u_tile5   39.5 ps (E -144.2)   u_tile1 -> u_tile7   76.6 ps (E -144.2)
             u_tile0 -> u_tile6   -3.6 ps              u_tile7 -> u_tile0  108.4 ps (E 100.8)
             u_tile0 -> u_tile7  -35.9 ps (E -396.3)

The worst flat path is the shift amount of lane 1. It leaves tile 0 at 488 ps, as in E, and
costs 47 ps a tile in tiles 1 to 6 (E: 127.6 ps), and the select and fanout buffers of tile 7's
shift slice take 178 ps of the rest. The top's own hold misses (-83.7 ps at
``cancel_index[0]``) belong to a top without repair, as in E.

Also run on this RTL: both benches (``signoff run ... --only lock,design,bench`` at tile and
top) and the top's mutants pass, and an off-by-one hop select on any one of the four buses
fails the top's bench. ``make tile-gate``, ``tile-floorplan-check`` (516 pairs at identical
height), ``checks-fail``, ``cluster-row-ends`` (1,972 held pins) and the early sign-off runs of
the tile's placement and the top's netlist pass.

Not done: detailed routing and the sign-off run of this tile, and the flat row on routed
parasitics. The budgets stay those of E, and this run's departures lie up to 41 ps above them.
