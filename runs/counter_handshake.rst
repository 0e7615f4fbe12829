counter_handshake
=================

Bench runs of the counter handshake before and after its tags (commit 1652d68). Verilator 5,
``tb/iex_tb.sv`` of 1652d68 with seed 1, built as ``make bench-counter-wrap`` builds its bench but
with ``iex_tb`` as the top. "Before" is the RTL of 1652d68^ (``iex_counters``, ``iex_ahb_slave``,
``iex_cluster``) with that bench; "after" is the RTL of 1652d68. The clock pairs are set with
``+period_ns``, ``+hclk_period_ns`` and ``+hclk_phase_ns``.

The sweep at the rated clocks
-----------------------------

Before: six of the 32 rounds fail, all clears, with k = 3, 5, 6, 7, 10 and 11 (``rst_n`` falling
3/8 to 11/8 of a ``clk`` cycle after the address phase). The RESULTS read behind returns 106 to
160, the value held from the read before the round, where the counter model allows 0 to 9.
After: all 32 rounds pass; 29 caught accesses end with ERROR and 29 reads behind with OKAY.

Clock pairs
-----------

Errors counted by the bench (lines starting ``ERROR``); the sweep's counts are the reads behind
that ended with OKAY, of 32.

.. list-table::
   :header-rows: 1
   :widths: 18 18 16 24 24

   * - ``clk`` (ns)
     - ``hclk`` (ns)
     - ``hclk`` phase (ns)
     - ``fabric_reset`` before / after
     - ``core_reset`` before / after
   * - 1.111
     - 2.0
     - 0.737
     - pass / pass
     - 6 errors / pass (29 OKAY)
   * - 1.111
     - 1.0
     - 0.3
     - pass / pass
     - 1 error (0 OKAY) / pass (16 OKAY)
   * - 1.111
     - 1.111
     - 0.5555 (edges together)
     - 3 errors / pass
     - 2 errors (1 OKAY) / pass (26 OKAY)
   * - 1.111
     - 4.0
     - 1.9
     - pass / pass
     - pass / pass (30 OKAY)
   * - 2.0
     - 1.3
     - 0.41
     - 2 errors / pass
     - 1 error (0 OKAY) / 1 error (4 OKAY)
   * - 3.0
     - 0.6
     - 0.2
     - pass / pass
     - 4 errors (0 OKAY) / 2 errors (0 OKAY)

Before, the ``fabric_reset`` errors are counter reads that return a value taken before their own
request (counter 0 reads 466 where 7 to 15 is right, at 1.111/1.111 ns), the fault that the
interface specification's old clause on the fabric reset left open with ``hclk`` as fast as
``clk``. After, no run reports a wrong counter value. The two ``core_reset`` misses after the
mend are the sweep's own minimum of 8 reads behind with OKAY (4 and 0 there, as most reads behind
find STATUS.CORE_READY still 0) and, at 3.0/0.6 ns, one STATUS read of 0 that the AHB monitor
flags with ``cluster_ready`` at 1; that cause was not examined. At 3.0/0.6 ns no read behind ends
with OKAY, so the sweep checks no value there. The ``ahb`` and ``counters`` runs pass at every pair
after the mend.
