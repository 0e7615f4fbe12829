signoff_clean_g: the top's second ECO pass with a setup margin of 15 ps
=======================================================================

Command: ``make signoff`` at commit 982c050 in a fresh clone, with ``build/`` a copy of
signoff_clean_f's build folder (``cp -a``, dates kept), started on 25 December 2026 at 14:30
UTC. The commit raises the setup margin of the top's second ECO pass from 5 to 15 ps, so only
that pass and what follows it ran again.

The second pass found 18 endpoints under the margin on the first pass's extracted routes and
resized 13 cells, but stopped at +7.4 ps by its estimates at ``u_tile0/n_ld_valid[0]``, where
sizing alone gains nothing more. It inserted 21 hold buffers, and its routes ended with 0
violations at 14:54:44. On them the flow reads hold at FF +15.0 ps and one setup miss at SS.

Sign-off
--------

``SIGNOFF PASS iex_tile`` (14:37:53), with the figures of signoff_clean_c.

``SIGNOFF FAIL iex_cluster`` (15:09:15; 28 passed; failed: slack):

* setup -1.0 ps at SS from ``gen_lane[3].u_issue.u_payload_ram.u_memory/rdata_out[21]`` to
  ``u_tile0/n_rr_sel[24]``, 1 of 8,890 endpoints (-2.4 ps in signoff_clean_f). The read data of
  lane 3's memory, at x = 268 um in the north strip, crosses about 230 um to tile 0's north
  pins. The second pass sizes cells and swaps threshold voltages but inserts no buffer, so it
  cannot shorten that wire.

Electrical, clocks, IR, power, bench, gatesim, coverage, mutants, crossings, equivalence, DRC,
LVS, routing and the record pass, as in signoff_clean_f.

Not run in this session: a third attempt on that path, for which the second pass would have to
buffer the long nets of the payload memories' read data, or the floorplan would have to bring
the memories of lanes 2 and 3 nearer the west end of the row.

Own checks
----------

Run by the same ``make signoff``, which ended at 15:31:37 with exit status 2 on the top's
verdict and flat timing. Every figure is that of signoff_clean_f: flat timing fails the whole
cluster by 158.3 ps at SS behind tile 7's north input ``n_ex_sel``, with tile to tile setup
+42.4 ps at SS and hold +142.1 ps at FF. Row nets, skew (58.0 ps at SS), utilization, SLVT (top
6.17%), IR of the top (VDD 1.46%), IR split (2.576%), X after reset, scan shift and bench figures
pass.
