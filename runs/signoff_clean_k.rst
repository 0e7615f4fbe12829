signoff_clean_k: both levels from a clean checkout with the tag restart of dac629c (not finished)
================================================================================================

Commands, in one clone of main with ``build/`` a link to an empty folder under /var/cache and the
pinned thread counts (tile 8, top 6), every line of make's output stamped with the time, on a
new machine (15 cores at 2.0 GHz, 47 GB):

* 26 December 2026, 06:28:18 UTC: ``make tile`` at commit d684182;
* 06:56:37: ``make cluster-route`` at commit dac629c, after the clone was brought to it. The
  commits between change only the top's RTL (``iex_ahb_slave``), the bench and the own checks'
  make file, so every tile stage kept its content stamp.

``make signoff`` was to follow once both had ended. The session ended first, so this build has no
sign-off verdict, no final database of either level and no own check.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - tile (8 threads)
     - top (6 threads)
   * - synthesis to global route
     - 06:28:19 to 06:45:11
     - 06:56:37 (synthesis) to 07:51:17, against the stand-in views of the tile's clock tree
   * - detailed route
     - from 06:45:11; 17,181 violations after the first pass (07:14), 4,700 after the third (08:35), 61 after the tenth (10:42), 20 after the twelfth (11:21); still running at landing
     - 07:51:17 to 09:58:42, 0 violations
   * - ECO, views, GDS, sign-off
     - not reached
     - not reached

Both detailed routes ran about twice as long as in signoff_clean_c. Up to 07:45 the machine also
ran the bench builds, sign-off's mutants and a CI dry run; from about 10:00 the tile's router
ran one thread at a time (``top`` showed 100% of one core) on a few regions, about 20 minutes an
iteration.

Figures at the stages reached
-----------------------------

* Tile global route: setup at SS -10.5 ps (TNS -78.6 ps), hold at FF -13.4 ps before the
  ECO, the figures of signoff_clean_b and signoff_clean_c on the same tile RTL and flow.
* Top global route (``reports/5_1_grt.summary.txt``): 20,208 cells of the top (logic 18,537,
  ties 856, port buffers 815), 4,817 taps, 12 macros, utilization 64.4% of the core; setup at SS
  +6.5 ps (``result_cancel[1]_reg`` to ``u_counters.count[191]_reg``), hold at FF +5.0 ps
  (``ldwb_dest[3]`` to ``gen_lane[0].u_issue.load_dest[3]_reg``), row paths +59.3 ps setup at
  SS; SLVT 709 of 19,352 cells (3.7%).
* Top detailed route: 0 violations.

Checks of the RTL of dac629c made beside the build
--------------------------------------------------

* ``signoff run signoff/iex_cluster.toml --only gatesim -D build=<this build> -D
  tile_views=<its stand-in tile views>``: every one of the twelve runs passes on the top's
  synthesized netlist from seeds 1, 2 and 3 and from all ones; the final-netlist item fails,
  since this build has no final database.
* ``checks/x_reset.py`` on the RTL and on this build's synthesized top: 84 control samples after
  reset, 61 samples of every output after the first results, 0 errors in each (X-RESET PASS).
* ``signoff run ... --only lock,design,bench,mutants,coverage``: passed; coverage 100% of lines
  (363 of 363) and branches (126 of 126); mutants on the bench of f93605f 29 of 30 and 18 of 20
  (doc/verification.rst, section Coverage and mutants).
* ``make bench-power-up``: the five power-up runs pass (runs/power_up.rst).
