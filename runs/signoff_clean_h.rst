signoff_clean_h
===============

Two builds of the top with the tag restart of commit 4f2c991 (the restart of the request tags after a fabric reset), on 25 December 2026,
each from the routed tile of signoff_clean_g, whose RTL and flow did not change. Neither reached
a final database, and the RTL has changed since (ac93751), so neither is a layout of the current
design. Figures are read from the builds' logs.

signoff_clean_h (commit 8c10ea9, the flow as committed)
--------------------------------------------------------

* Placement: setup at SS +0.7 ps; 1,111 buffers for slew. Clock tree: -43.3 ps. Global route,
  after repair: -1.9 ps from ldwb_dest[9] into u_tile0/n_ld_dest[9], 3 endpoints.
* Detailed route, then the first ECO pass on the extracted routes: setup at SS -59.4 ps before
  repair (flight_dest[110]_reg into u_tile7/n_wr_dest[26], 57 endpoints), hold at FF -33.7 ps
  (scan_in[1] into u_tile0/w_scan[1]). The hold repair to its margin of 15 ps found 872
  endpoints and inserted 904 hold buffers (771 in signoff_clean_g). The router then stopped at
  350 violations after 64 iterations, and again after each of two passes that destroyed the
  wires of the 292 nets in them: 290 markers in the report, 107 of them shorts on M2, nearly all
  in the north strip between x 160 and 260 um and y 140 and 180 um, where the top's logic sits.
* The second ECO pass stopped in setup repair with RSZ-0074: the global route of net6896 reached
  1 of its 2 pins after the slew pass had sized its driver place6897 six times.

signoff_clean_h2 (commit 8c10ea9 with CLUSTER_ECO_HOLD_MARGIN=10 on the command line)
--------------------------------------------------------------------------------------

From signoff_clean_h's routed database. The first ECO pass at a hold margin of 10 ps found 231
endpoints and inserted 249 hold buffers, and the router ended with 0 violations; hold at FF
then read +10.2 ps and setup at SS -35.1 ps (lane 0's payload memory into u_tile2/n_gate[0], 24
endpoints). The second pass stopped with RSZ-0074 on the same net as signoff_clean_h.

The same second pass, run by hand on this database with the global routes of the sized
drivers' nets redone first (the change of commit 7c01211), went through setup repair: -35.1 ps
to +9.9 ps by its estimates, 18 endpoints below its margin of 15 ps. It was stopped there, so its
routing, extraction and sign-off were not run.

Own checks
----------

``make signoff`` went on to the own checks after the top stopped. Those that read the top's
final database or netlist failed for want of them. ``make check-x-reset`` read the top's
synthesized netlist, which exists, and failed: ``ahb_hresp`` unknown from cycle 37. Commit
ac93751 mends that in the RTL (runs/tag_restart.rst).
