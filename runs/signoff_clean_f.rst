signoff_clean_f: the top's ECO with the inputs' driving cell and hold in its second pass
======================================================================================

Command: ``make signoff`` at commit e4d1434 in a fresh clone, with ``build/`` a copy of
signoff_clean_e's build folder (``cp -a``, dates kept), started on 25 December 2026 at 13:17
UTC. The commit keeps the constraints' driving cell on the inputs in the top's ECO and adds
hold to its second pass. Only the top's ECO and what follows it ran again.

Top ECO
-------

The first pass added 782 cells, resized 144 and rerouted 1,887 nets to 0 violations. Timed
with the inputs' driving cell on its extracted routes, it left setup at SS at -11.0 ps (4
endpoints, the payload memory's read data into ``u_tile7/n_ex_sel[58]``) and hold at FF at
-10.4 ps (``scan_in[1]`` into ``u_tile0/w_scan[1]``, 4 endpoints). The second pass resized 10
cells for setup (+7.4 ps by its estimates) and inserted 21 hold buffers (+15.0 ps), and its
routes ended with 0 violations. On them the flow reads setup at SS -2.4 ps at
``u_tile0/n_rr_sel[24]`` (1 endpoint) and hold at FF +15.0 ps.

Sign-off
--------

``SIGNOFF PASS iex_tile`` (13:25:52), with the figures of signoff_clean_c.

``SIGNOFF FAIL iex_cluster`` (14:29:41; 28 passed; failed: slack):

* slack: setup -2.4 ps at SS from ``gen_lane[3].u_issue.u_payload_ram.u_memory/rdata_out[21]``
  to ``u_tile0/n_rr_sel[24]``, 1 of 8,890 endpoints, as the flow read it.

Everything else passes, the record included: hold +15.0 ps at FF and +39.1 ps at SS, the worst
slew 315.7 ps at SS (limit 320 ps), port skew 29.1 ps at SS (limit 55.55 ps), IR 1.979%, power
116.2 mW, 23,036 placed cells and 2,753.1 um2 of cell area, 0 router and DRC violations,
mutants 29 of 30 and 19 of 20.

The setup path is one that the second pass changed. Its estimates of the changed nets read
9.8 ps optimistic against their routes, so the next run, signoff_clean_g, has the second pass
repair setup to a margin of 15 ps.

Own checks
----------

Run by the same ``make signoff``, which ended at 14:56:13 with exit status 2 on the top's
verdict and flat timing:

* flat timing: FAIL. At SS, tile to tile setup +42.4 ps and hold +277.0 ps over 36 pairs; at FF
  tile to tile hold +142.1 ps. The whole cluster fails setup at SS by 158.3 ps at
  ``u_tile7/g_lane[3].u_lane.ex_sel_rr[17]_reg``, behind the north input ``n_ex_sel``, for the
  cause of signoff_clean_c. ``hclk`` setup +714.7 ps and hold +41.4 ps at SS.
* skew: PASS, 58.0 ps at SS and 40.9 ps at FF over all 12,592 tile registers.
* row nets, utilization (tile 53.66%), SLVT (tile 4.24%, top 6.17%, flat 4.43% of 230,548
  cells), IR of the top (VDD 1.46%, VSS 0.92% at 2 mW a memory), IR split (0.597% + 1.979% =
  2.576%), X after reset, scan shift (0 errors, top chain 4 of 1,969 flops) and bench figures:
  PASS.
