preg_count: choosing the register count from trial synthesis
============================================================

The register count moves the size most. We synthesized both levels with the flow's own
synthesis (``flow/common/synth.tcl``, SS libraries, LVT) at three register counts, from the tile
RTL of commit "Restructure the tile's adders, trees and result registers for timing" with the
first false-arc changes.

.. list-table::
   :header-rows: 1

   * - ``PREG_COUNT``
     - cells per tile
     - top's own cells
     - all levels (8 tiles + top)
   * - 96
     - 21,655
     - 13,963
     - 187,203
   * - 112
     - 24,158
     - 14,529
     - 207,793
   * - 128
     - 26,917
     - about 15,400
     - about 230,700

The tile grows by about 160 cells per register, almost all of it in the read multiplexers and
write-port selects of the register file, and the top by about 35 (width tags and poison bits).
The estimates are 24,000 cells per tile and about 204,000 in all.

Decision: ``PREG_COUNT`` = 112. It is nearest to both estimates (tile +0.7%, all levels +1.9%).
The register specifiers stay 7 bits wide, so no port changes, and throughput does not depend on
the register count. Specifiers 112 to 127 are outside the register file (interface
specification, Payload word). The reference model, the generated cases and the testbench take
the count from the RTL package.

Counts at 128 for the top come from the first top synthesis (15,357 cells) and were not rerun
on the same tile RTL.
