cluster_place_a: first placement of the top
===========================================

Flow: ``make cluster-place`` against the placed tile's abstract views (tile_place_b), 4 threads.

Die 444.654 x 178.740 um from the tile's abstract (50.382 x 124.2 um): tile pitch 54.432 um
with 4.05 um channels, a 36.18 um north strip and a 16.2 um south strip. The top's own logic is
17,068 placed cells (15,542 logic, 682 ties, 844 port buffers).

::

   SS setup, top paths: worst slack -48.5 ps
     lane 3 payload memory rdata_out -> ~13 levels -> u_tile0/n_gate[3], about 270 um
   SS setup, row paths: worst slack -1422.2 ps
     u_tile0/e_gate_sign -> (tiles 1-7) -> u_tile7 -> w_cmp (back west) -> u_tile0/e_cmp
   FF hold, top paths: worst slack -16.1 ps (payload memory wdata_in, ideal clocks)

The row path is false by function: operand gating never applies to compares, but the tile used
one operand for both, so its view carries the arc. The tile RTL now keeps the compare and shift
operands ungated, which removes the arc from the structure. The DS path into tiles 0 and 1 is
also false, since those tiles are never gated; their gate inputs are now tied low in the RTL.
``ldwb_`` pins moved to the middle of the north edge, because the 64-bit width-class reduction
of a load failed by 92 ps from pins above the tiles.
