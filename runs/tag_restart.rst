tag_restart
===========

Bench runs of the tag restart sweep before and after commit 4f2c991. Commit ac93751 then gated
``ready`` and ``paused_restarted`` so that the top's netlist stays known after power-up; the
twelve runs at the rated clocks, the restart sweep included, and the 32 runs of the clock pairs
below pass on it as well (seed 1). Verilator 5, ``tb/iex_tb.sv``
of b0b1a98 (the sweep's own commit, the same bench as 4f2c991), built with ``iex_tb`` as the top as
``make bench-counter-wrap`` builds its bench. "Before" is that bench on the RTL of 2249ec0, "after"
on the RTL of 4f2c991. The clock pairs are set with ``+period_ns``, ``+hclk_period_ns``,
``+hclk_phase_ns`` and ``+pair_hclk_period_ns``.

Cause
-----

A fabric reset while the slave saw CORE_READY low restarted the request tag at zero, whether or
not the clk side had answered the current tag. The slave sees the core domain's ready two
``hclk`` edges late, so the core domain could already take requests, and take the restarted tag.
After the restart the slave compared the new tag with answers still on their way from before it,
which could hold the same tag value: it sent the next request too early and ended it on the
answer to another request. A clear of RESULTS could then end with ERROR and yet clear the counter.

Fix
---

A fabric reset while the slave sees CORE_READY low now raises ``pause``. The core domain takes no
request while it sees ``pause``, and reports ``paused``. Only once the slave sees ``paused`` does
it change the tag, select and write (tag 00, no counter, write). The core domain reports
``paused_restarted`` once its synchronizer has shown tag 00 in two cycles in a row while it sees
``pause`` and ``restarted`` (the slave's sign that the tags have changed), so no older tag can
follow; the slave then drops ``pause`` and sends nothing more until
it sees ``paused`` low. Until then STATUS.CORE_READY reads 0 and counter accesses end with ERROR.
The interface specification gives the cost: CORE_READY stays 0 for up to 18 ``clk`` and 16
``hclk`` cycles after ``hresetn`` rises.

The bench's model also changed: it used to count every clear that was not surely in a core reset
as taken. It now restores the counts for a clear answered ERROR, which has no effect, and allows
either for a clear cut by a fabric reset. Without that, the read after the clear of the first form
fitted the model.

Sweep at the rated clocks
-------------------------

The ``fabric_reset`` run at ``clk`` 1.111 ns and ``hclk`` 2.0 ns, whose last part is the sweep
(88 rounds at each of ``hclk`` 2.0, 0.7 and 3.3 ns; doc/verification.rst, section Counter
handshake). Errors are the bench's ``ERROR`` lines: the sweep's for each wrong read, and the AHB
monitor's too where its bounds let it judge the read. Seeds 1, 2 and 3 gave the same 13 lines.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - sweep ``hclk`` (ns)
     - before
     - after
   * - 2.0
     - 4 errors (rounds 74 and 82)
     - pass
   * - 0.7
     - 3 errors (rounds 31 and 35)
     - pass
   * - 3.3
     - 6 errors (rounds 82, 86 and 87)
     - pass

One line before the fix, at ``hclk`` 2.0 ns::

    ERROR cycle 19953 (hclk 9328): round 74: 030 reads 261 ...

The run takes 14 s after the fix (13 s before), against about 5 s for the run without the
sweep; the twelve runs of sign-off take about 33 s together.

Clock pairs
-----------

After the fix, the six pairs of runs/counter_handshake.rst with the ``fabric_reset``,
``core_reset``, ``ahb`` and ``counters`` runs, and the ``fabric_reset`` run with the reset pair
sweep of runs/reset_pair.rst at ``hclk`` 2.0, 2.5, 2.8, 3.0, 3.3, 4.0, 6.0 and 8.0 ns: all 32 runs
pass, seed 1. The restart sweep runs at its own three ``hclk`` periods in each ``fabric_reset``
run. The clears after both resets end with ERROR in most rounds (84 of 88 at 2.0 ns, 43 to 46 at
0.7 ns and 88 of 88 at 3.3 ns with ``clk`` 1.111 ns), since the restart holds CORE_READY at 0
then; every counter read after each round ends with OKAY and fits the model.

Not checked here: the RTL from before the fix at other clock pairs, a synchronizer stage that
resolves a cycle late (no run models it), and the netlists. Sign-off's gate-level runs of the
bench cover the netlists at the rated clocks.
