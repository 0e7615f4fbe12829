reset_pair
==========

Bench runs of a fabric reset right after a short core reset, before and after commit 625793c.
Verilator 5, ``tb/iex_tb.sv`` of 625793c with seed 1, built with ``iex_tb`` as the top as
``make bench-counter-wrap`` builds its bench. "Before" is that bench on the RTL of 068a19a,
"after" on the RTL of 625793c. The clock pairs are set with ``+period_ns``, ``+hclk_period_ns``,
``+hclk_phase_ns`` and ``+pair_hclk_period_ns``.

Cause
-----

A fabric reset while the slave still saw the core domain in reset restarted the request tag at
zero. The slave sees ``cluster_ready`` two ``hclk`` edges late, so that could happen after the
core domain had left its reset, and the core domain then took the tag change as a request with
the select and write of the last access. When that access was a clear, the clear took effect
again. At the rated clocks it landed before the first count after the core reset. With ``hclk``
at 3.0 ns or slower it landed after counts had been made, and they were lost.

Fix
---

After a core reset, the core domain now takes nothing until it has seen a tag change, and its
new ``ready`` register, which feeds STATUS.CORE_READY, rises then. The slave steps the tag with
no counter selected whenever it sees CORE_READY low and its last tag answered, and a restart of
the tags in a fabric reset selects no counter either. A counter access waiting behind another
ends with ERROR once CORE_READY is seen low, so no request that selects a counter is sent then.
CORE_READY now rises at most 8 ``clk`` and 8 ``hclk`` cycles after ``cluster_ready``, against two
to three ``hclk`` cycles before.

The bench's new sweep is the last part of the ``fabric_reset`` run (32 rounds, section Counter
handshake of doc/verification.rst). One of the lines it prints before the fix, at ``hclk``
4.0 ns::

    ERROR cycle 4198 (hclk 1497): round 12: 030 reads 336 after both resets; cycles 4179 to 4197 allow 4179:[333,333] 4180:[337,337] ...

Sweep at ``clk`` 1.111 ns
-------------------------

The rest of the ``fabric_reset`` run at ``hclk`` 2.0 ns, the sweep at the ``hclk`` period in the
first column. Errors are the bench's ``ERROR`` lines, two for each wrong read (the AHB monitor's
and the sweep's).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - sweep ``hclk`` (ns)
     - before
     - after
   * - 2.0
     - pass
     - pass
   * - 2.5
     - pass
     - pass
   * - 2.8
     - pass
     - pass
   * - 3.0
     - 4 errors
     - pass
   * - 3.3
     - 2 errors
     - pass
   * - 4.0
     - 9 errors
     - pass
   * - 6.0
     - 20 errors
     - pass
   * - 8.0
     - 18 errors
     - pass

Clock pairs
-----------

The six pairs of runs/counter_handshake.rst, with the sweep at the pair's own ``hclk``.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 20 20 18

   * - ``clk`` (ns)
     - ``hclk`` (ns)
     - ``hclk`` phase (ns)
     - ``fabric_reset`` before / after
     - ``core_reset`` before / after
     - ``ahb``, ``counters``
   * - 1.111
     - 2.0
     - 0.737
     - pass / pass
     - pass / pass
     - pass / pass
   * - 1.111
     - 1.0
     - 0.3
     - pass / pass
     - pass / pass
     - pass / pass
   * - 1.111
     - 1.111
     - 0.5555
     - pass / pass
     - pass / pass
     - pass / pass
   * - 1.111
     - 4.0
     - 1.9
     - 12 errors / pass
     - pass / pass
     - pass / pass
   * - 2.0
     - 1.3
     - 0.41
     - pass / pass
     - pass / pass
     - pass / pass
   * - 3.0
     - 0.6
     - 0.2
     - pass / pass
     - pass / pass
     - pass / pass

Every read of the ``core_reset`` sweep behind a caught access is repeated until it ends with
OKAY. After the fix more of them end with ERROR first (32 to 208 over the 32 rounds, against 2 to
110 before), because CORE_READY stays low longer, and every round still ends with a checked read.

Not checked here: other seeds, a stopped ``hclk`` during the sweep, and the netlists. Sign-off's
gate-level runs of the bench cover the netlists, with the sweep at 4.0 ns only.
