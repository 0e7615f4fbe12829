power_up: the counter handshake from power-up states
=====================================================

Commands, from the repository's root with ``build/`` elsewhere by ``BUILD=``:

* ``make BUILD=/var/cache/iex_bench bench-power-up`` at commit dac629c (26 December 2026);
* the same target in a work tree of commit d684182 with ``tb/``, ``checks/checks.mk`` and
  ``flow/checks/run_ci.py`` of commit dc05c51 copied in, so that the bench of dc05c51 runs on
  the RTL from before the mend.

The runs are those of doc/verification.rst, section Power-up: two fixed cases at clk 1.112 ns and
hclk 2.0 ns from time 0, and three sweeps of 300 random power-up states of the handshake at clk
1.111 ns and hclk 2.0 ns (seed 1), 0.556 ns (seed 2) and 4.448 ns (seed 3).

.. list-table::
   :header-rows: 1

   * - run
     - RTL of d684182
     - RTL of dac629c
   * - ``power_up_1``
     - BENCH FAIL, 23 errors: STATUS reads 0 at the hclk edge of about 80.8 ns; the clear of
       MISPREDICT[0] and all nine counter reads end with ERROR
     - BENCH PASS: STATUS 1, the clear OKAY, 9 of 9 reads OKAY
   * - ``power_up_2``
     - BENCH FAIL, 23 errors, the same
     - BENCH PASS, the same
   * - ``power_up_sweep_2000``
     - BENCH FAIL: 299 of 300 rounds end OKAY; round 85 (fabric reset first) as above
     - BENCH PASS, 300 of 300 (17 s)
   * - ``power_up_sweep_556``
     - BENCH FAIL: 299 of 300; round 246 (both resets together)
     - BENCH PASS, 300 of 300 (16 s)
   * - ``power_up_sweep_4448``
     - BENCH FAIL: 297 of 300; rounds 31 (fabric reset first), 141 and 273 (both together)
     - BENCH PASS, 300 of 300 (27 s)

Building the top with Verilator took about four minutes on a loaded machine. The first build of
the sweep lost one round at 0.556 ns with ``cluster_ready low 79 edges after rst_n rose`` on the
current RTL: the bench deposited the core reset synchronizer before it drove ``rst_n`` low, and a
``clk`` edge fell between the two. The bench now drives the resets first and deposits in the same
time step; the table is from that bench.

In the same session, ``signoff run signoff/iex_cluster.toml --only
lock,design,bench,mutants,coverage`` on the RTL of dac629c passed lock, design, bench (twelve
runs) and coverage.
