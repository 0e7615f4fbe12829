signoff_clean_d: signoff_clean_c with the top's second ECO pass repairing setup
================================================================================

Command: ``make signoff`` at commit 8d68df5 in a fresh clone, with ``build/`` a copy of
signoff_clean_c's build folder (``cp -a``, dates kept), started on 25 December 2026 at 08:24:04
UTC. The commit splits the top's ECO into two stamped stages and runs ``ECO_REPAIRS='slew
setup'`` in the second. Every stage up to the first pass of the top's ECO kept its content
stamp, so only the second pass, the top's final database and views, both sign-off runs and the
own checks ran.

The second pass resized 20 cells and rerouted 77 nets (08:25:53 to 08:55, 0 router violations).
By the flow's own timing the top's setup at SS went from -22.4 ps (10 endpoints) to -5.9 ps
(3 endpoints, ``u_payload_ram.u_memory/rdata_out[25]`` of lane 0 into ``u_tile7/n_rr_sel[7]``);
hold at FF +11.7 ps.

Sign-off
--------

``SIGNOFF PASS iex_tile`` again (08:33:22), with the figures of signoff_clean_c.

``SIGNOFF FAIL iex_cluster`` (09:09:47; 25 passed; failed: slack, clocks, electrical, record):

* slack: setup -20.1 ps at SS from the input ``ldwb_dest[9]`` to ``u_tile7/n_ld_dest[9]``, 10 of
  8,888 endpoints, 58.7 ps in all. Sign-off times that input with the port budget of its
  configuration, under which the flow's own report had it at -3.3 ps or better, so the second
  pass did not see it as the worst path.
* electrical: ``wire8510/A`` 424.4 ps at SS against 320 ps, as in signoff_clean_c.
* clocks: port skew at TT 55.7 ps against 55.55 ps, as in signoff_clean_c.
* record: power 115.7 mW and 1,446 excepted endpoints against cluster_eco_m's figures in
  ``runs/signoff.csv``, which now holds this run's figures for both levels.

Passed: IR, power, equivalence, crossings, gatesim, bench, coverage, mutants, DRC, LVS,
routing and the rest, as in signoff_clean_c.

Own checks
----------

Run by the same ``make signoff`` on this build, which ended at 09:38:33 with exit status 2 on
the top's sign-off and flat timing:

* flat timing: FAIL. At SS, tile to tile setup +39.4 ps and hold +279.6 ps over 36 pairs; the
  whole cluster fails setup by 153.2 ps at ``u_tile7/g_lane[0].u_lane.rr_sel_rr[7]_reg``, behind
  the north input ``n_rr_sel`` as in signoff_clean_c.
* skew: PASS, 54.7 ps at SS over all 12,592 tile registers, 0 without an arrival.
* row nets, utilization (tile 53.66%), SLVT (tile 4.24%, top 4.15%, flat 4.23%), IR of the top
  (VDD 1.55%, VSS 0.86% at 2 mW a memory), IR split (2.653%) and X after reset: PASS.
* scan shift (0 errors at both levels) and bench figures (all 8 replay cases): PASS.
