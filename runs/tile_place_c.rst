tile_place_c: prefix adders, explicit trees and split result registers
======================================================================

Flow: the tile flow at the RTL of commit "Restructure the tile's adders, trees and result
registers for timing", run into a separate build folder, 4 threads.

Changes: an 8-bit Sklansky adder gives both sums and the byte generate/propagate pair straight
from its tree; the tile 0 compare and the EX2 lookahead are three-level trees; the position
strap is decoded once into one-hot flags; the full-result register is split into copies for the
bypass, the register-file write data and the south port; the width flags leave from a register.

.. list-table::
   :header-rows: 1

   * - figure
     - tile_place_b
     - tile_place_c
   * - cells after synthesis
     - 26,016
     - 26,336
   * - SS setup WNS
     - -386 ps
     - -239 ps
   * - SS setup TNS
     - -253.6 ns
     - -30.2 ns
   * - result register to ``e_add_carry``
     - -377 ps
     - -212 ps
   * - result register to ``n_flags``
     - -319 ps
     - -52 ps
   * - ``w_look`` to ``e_word_sign``
     - -234 ps
     - -220 ps

What remains is mostly in the tile's port budgets, not the RTL: the departure budgets of
``e_look`` (100 ps) and ``s_result`` (150 ps) are below a scan flop's clock-to-output plus an
output buffer, and a feedthrough with a buffer at each port takes about 75 ps against 50 ps. The
tile budgets are derived again from measured cell delays so that the flat loops, not the
per-tile split, decide (see the flat timing runs).
