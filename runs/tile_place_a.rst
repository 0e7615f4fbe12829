tile_place_a: first placement of the tile
=========================================

Flow: ``make tile-place`` at the first full tile RTL, ``PREG_COUNT`` 128, 4 threads.

Synthesis gave 25,947 cells and 2,818 um2. The floorplan sized the core from that area with
16% growth at 54% utilization, 49.25 x 123.12 um. Placement reached 49.3% utilization with
25,581 cells and 1,141 taps.

::

   in2reg   scan_en -> _49098_/SE                       slack -1774.1 ps
   in2out   w_gate_sign[7] -> e_add_carry[3]            slack  -774.9 ps
   reg2out  _49309_/QN -> e_add_carry[3]                slack  -565.8 ps
   reg2reg  _49309_/QN -> _49320_/D                     slack  +103.1 ps

Cause: ``scan_en`` drives the scan-enable pins of 1,616 flops and 132 clock gates with no tree,
and every 8-bit adder was mapped as a ripple chain of MAJ gates (the installed ``yosys-abc``
crashes in its ``&nf`` mapper, so the flow maps with ``map -D 1111``, which keeps the RTL's
structure).

Fix: buffer ``scan_en`` in placement; restructure the adders in the RTL (tile_place_c).
Hold (-88 ps SS, -90 ps FF) is the -80 ps minimum input delay of review R6, left to hold repair
after the clock tree.
