signoff_clean_e: the counters' ready register, both levels through sign-off again
================================================================================

Command: ``make signoff`` at commit 625793c in a fresh clone, with ``build/`` a copy of
signoff_clean_d's build folder (``cp -a``, dates kept), started on 25 December 2026 at 10:45:26
UTC. The commit changes the top's RTL only (``iex_counters``, ``iex_ahb_slave``,
``iex_cluster``; runs/reset_pair.rst). Every stage of the tile kept its content stamp, so the
tile went straight to sign-off, and the top ran from synthesis to its final database, with both
ECO passes.

Top flow
--------

Synthesis gave 14,502 cells (14,315 in signoff_clean_d). The global route left the top's own
paths at +3.9 ps of setup at SS. Detailed routing ran from 11:21 to 12:18 and ended with 0
violations. The first ECO pass added 784 cells, mostly hold buffers, resized 144 and rerouted
1,895 nets to 0 violations. By the flow's own timing after it, setup at SS was +5.7 ps and hold
at FF -9.6 ps at ``scan_in[1]`` into ``u_tile0/w_scan[1]`` (4 endpoints), a path that the pass
had repaired to +15.0 ps on wire-load estimates. The second pass (slew and setup) changed no
cell.

Sign-off
--------

``SIGNOFF PASS iex_tile`` (10:57:08), with the figures of signoff_clean_c: setup +1.7 ps at SS,
hold +2.0 ps at FF, IR 0.597%, 10.283 mW.

``SIGNOFF FAIL iex_cluster`` (13:15:26; 27 passed; failed: slack, record):

* slack: setup -2.8 ps at SS from the input ``ldwb_valid[0]`` to ``u_tile7/n_ld_valid[0]``, 1 of
  8,890 endpoints. Hold -5.4 ps at FF from ``scan_in[1]`` to ``u_tile0/w_scan[1]`` in both modes,
  2 endpoints. The flow had the setup path at +17.1 ps. Its ECO timed the inputs without their
  driving cell, while sign-off drives them with a BUFx2: 9.1 ps on the port and 5.3 ps more
  through ``input8210``, and the reference pin's derated latency adds 21.8 ps to the input delay
  against 16.5 ps on the capture clock.

  ::

      0.5600    1.0986 v input external delay
      0.0091    1.1077 v ldwb_valid[0] (in)
      0.0201    1.1277 v input8210/Y (BUFx12f_ASAP7_75t_SL)
      ...
      0.1098    1.3032 v u_tile7/n_ld_valid[0] (iex_tile)
                1.3004   data required time
               -0.0028   slack (VIOLATED)

* record: cell area 2,751.8 um2 and wire length 334,085 um, against signoff_clean_d's figures
  in ``runs/signoff.csv`` (2%), which now holds this run's figures for the top.

The checks that failed in signoff_clean_c and signoff_clean_d pass now: the worst slew at SS is
318.1 ps at ``output8545/A`` (limit 320 ps), and the port skew at TT is 31.9 ps (limit
55.55 ps). IR 1.979% (VDD, limit 2.2%), power 116.2 mW, bench, gatesim, coverage, mutants (29 of
30 and 19 of 20, the same two survivors), crossings (9 of 9), equivalence, DRC, LVS and the rest
pass.

Own checks
----------

Run by the same ``make signoff``:

* flat timing: FAIL. At SS, tile to tile setup +43.3 ps and hold +276.6 ps over 36 pairs; at FF
  tile to tile hold +141.7 ps. The whole cluster fails setup at SS by 178.5 ps at
  ``u_tile7/g_lane[1].u_lane.ex_sel_rr[17]_reg``, behind the north input ``n_ex_sel``, for the
  cause of signoff_clean_c (a slow slew from the top at the tile's north input).
* skew: PASS, 58.8 ps at SS and 41.5 ps at FF over all 12,592 tile registers.
* row nets, utilization (tile 53.66%), SLVT (tile 4.24%, top 6.14%, flat 4.43%), IR of the top
  (VDD 1.46%, VSS 0.92% at 2 mW a memory), IR split (0.597% + 1.979% = 2.576%) and X after
  reset: PASS.
* scan shift: PASS, 0 errors at both levels (top chain 4 now 1,969 flops on ``clk``, with the
  counters' ready register). Bench figures: PASS, all 8 replay cases.

``make signoff`` ended at 13:46:02 with exit status 2, on the top's sign-off and flat timing.
The next run, signoff_clean_f, repairs the two paths that failed sign-off.
