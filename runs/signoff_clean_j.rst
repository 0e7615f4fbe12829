signoff_clean_j
===============

``make signoff`` of commit ac93751 (the tag restart with its four-state mend), with
the top's ECO fix of 7c01211 pulled in before the top's ECO stages, on 25 December 2026. The
build started from the routed tile of signoff_clean_g, whose RTL and flow did not change; the
tile's stages were kept and its sign-off ran again. The top ran from synthesis. Figures are
from the build's ``build/signoff/*/report.json`` and logs. The layout picture is
``runs/signoff_clean_j.png``.

A second build, signoff_clean_j2, ran the same commit with ``CLUSTER_ECO_HOLD_MARGIN=10`` on the
command line as a fallback. It routed both ECO passes clean and was stopped at its final stage
once this build had passed its ECO; nothing of it is reported here.

Verdicts
--------

* ``SIGNOFF PASS iex_tile``: 27 passed.
* ``SIGNOFF FAIL iex_cluster``: 26 passed; failed slack, electrical and record.

  - slack: only the pending row of signoff_clean_g's setup miss, which nothing fails under any
    more. Setup at SS is met: +0.7 ps.
  - electrical: one pin over the slew limit at SS, in both modes: ``output8400/A``, 337.6 ps
    against 320 ps. The second ECO pass sized drivers for slew on the first pass's routes (two
    over, then none after two rounds); this pin came from its own new routes.
  - record: ``excepted_endpoints`` 1,462 against the recorded 1,446.

  With ``signoff/pending`` and ``runs/signoff.csv`` brought up to this build (the setup row
  removed, rows for the slew pin added, the top's figures recorded), ``signoff run --only
  slack,electrical,record`` on this build gives slack and record PASS and electrical OPEN. A
  whole run with those files would end ``SIGNOFF OPEN``: the slew pin is the top's one open
  item.

Top figures
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - setup, func, SS / TT / FF
     - +0.7 / +126.4 / +151.4 ps
   * - hold, func, SS / TT / FF
     - +39.1 / +23.8 / +15.6 ps
   * - crossings
     - 11 of 11 entries pass, the restart's four new levels included
   * - router violations, DRC
     - 0, 0 (168 of 836 windows; 214,387 markers in the rules that stock blocks break)
   * - static IR drop
     - 1.874% (13.1 mV)
   * - power (workload)
     - 115.9 mW, 102.2 mW of it the four payload memories at their Liberty power
   * - placed cells, utilization
     - 22,687, 64.7% of the core with the macros
   * - coverage, mutants
     - 100% lines and branches; 29 of 30 and 19 of 20, the two listed survivors

ECO: the first pass repaired hold to its 15 ps margin with 871 buffers and routed clean after
four passes of the router; the second pass repaired slew (two drivers), setup and hold and
routed clean. After the first pass setup read -2.7 ps at SS and hold +1.7 ps at FF.

Own checks
----------

``make checks`` ran after sign-off on this build. Flat timing at SS: tile to tile setup +37.4 ps
and hold +276.0 ps over 36 pairs of tiles; the whole cluster fails setup by 132.0 ps at
``u_tile7/g_lane[1].u_lane.rr_sel_rr[2]_reg`` (runs/north_slew_a.rst gives the cause); fabric
clock setup +667.5 ps, hold +40.8 ps. At FF: tile to tile hold +141.1 ps, the whole cluster
hold +8.0 ps (met). Row nets and skew (53.4 ps at SS) pass. The other own checks had not ended
at landing.

signoff_clean_j3
----------------

The same build continued with commit 73793dc, whose third ECO pass read the second pass's
extracted routes, found the one pin over the slew limit and sized its driver (1 cell resized, 2
nets routed again). Its ``make signoff``: ``SIGNOFF PASS iex_tile`` (27 passed) and ``SIGNOFF
FAIL iex_cluster``, 28 passed, failed electrical, whose only failing items were the two pending
rows of that pin: nothing failed under them. Slack passed (36 of 36), record, DRC, crossings and
the rest passed. signoff/pending no longer holds those rows. A second sign-off run of this build
with the new pending file, made with its own ``--out`` outside the build, failed ``levels`` (it
found no run of the tile's own for this GDS there) and the record's power (33.6 mW, the tile's
power not counted), both from where it ran; its other checks passed. No run at the build's own
sign-off folder with the new pending file was made before landing.
