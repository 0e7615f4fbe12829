signoff_clean_l: both levels from a clean checkout, the stop of the top's second ECO pass and its mend
=====================================================================================================

Commands, in one clone of main with ``build/`` a link to an empty folder under /var/cache and the
pinned thread counts (tile 8, top 6), every line of make's output stamped with the time, on a
machine of 15 cores (AMD EPYC, 2.45 GHz) and 47 GB, on 27 December 2026 (UTC):

* 02:21: ``make tile`` at commit 311e3c9, whose ``make signoff`` had ended with exit 2 and no sign-off of the top;
* 02:25: ``make cluster-synth``, and at 02:34, after the tile's clock tree, ``make
  cluster-route``, both at 311e3c9;
* 05:48: ``make signoff`` at commit 1052013 (the third ECO pass of the top repairs setup where
  the second pass's routes miss it; the verdict loop names a missing report);
* 06:47: ``make signoff`` at commit 6b305d2, stopped by hand at 06:56 (see below);
* 06:59: ``make signoff`` at commit 50fe14e.

Every stage up to the top's first ECO pass ran once; each later ``make signoff`` ran again only
the stages whose content stamps changed, and sign-off of the tile each time.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - tile (8 threads)
     - top (6 threads)
   * - synthesis to global route
     - 02:21:47 to 02:33:58
     - 02:25 (synthesis) to 03:11, against the stand-in views of the tile's clock tree
   * - detailed route
     - 02:33:58 to 04:39:40, 0 violations
     - 03:11 to 04:32:36, 0 violations
   * - ECO
     - 04:39:43 to 05:38:05, two passes, 0 violations each
     - first pass 05:48:43 to 06:42 (0 violations); second pass see below
   * - final database, views, GDS
     - 05:38:05 to 05:46:58
     - see below

The stop of the second ECO pass
-------------------------------

``make signoff`` of 1052013 (05:48) ended at 06:44 with exit 2. The top's second ECO pass
stopped at the first step of its setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place6734/Y' and net
    'net6733' at grid (232275, 152475): found route to 1 pins, expected 3
    Error: eco.tcl, 92 RSZ-0074

So the top had no final database, GDS or views, sign-off of iex_cluster never ran and wrote no
report, and every own check that reads the top's final database failed on the missing file:
flat timing, row nets, skew, SLVT and IR of the top (missing ``6_final.odb`` or ``6_final.v``),
the IR split and the bench figures (no sign-off report of iex_cluster), and the scan shift
(``iex_cluster: missing build/iex_cluster/6_final.v``, after the tile's chains passed with 0
errors). Sign-off of the tile passed (``SIGNOFF PASS iex_tile: 27 passed``), and the x-reset
check passed. The lines that the report of 311e3c9's failure quotes have the form of the second pass's
opening report (``5_2_eco_before``): here that report read -5.9 ps at SS on the top's paths
(payload memory read data of lane 2 into ``u_tile7/n_rr_sel[21]``, 3 endpoints) and -5.8 ps on
the row paths (``u_tile0/e_shamt[44]`` to ``u_tile7/w_shamt[80]``, 3 endpoints), hold at FF
+14.4 ps. That report shows the same failures of check-scan and the bench figures and the
same missing report; its log of the second pass was not available here, so that its run stopped
at the same error is inferred, not read.

The net that the error names was neither changed by the first pass nor by this one: its pins,
placement and guides in the database after the first pass are those of the routed database
(read in an OpenROAD session on both). The incremental global router loads its routes from the
database's guides, and the route it built for that net did not reach its loads.

* 6b305d2: on RSZ-0074 the pass routed every net globally anew and ran the repair again. The
  repair then found no setup violation (``RSZ-0098``) where the extracted routes read -5.9 ps:
  after a full global route the session timed every net on its global route instead of its
  extracted wires. Its hold repair ran on those estimates too, so the run was stopped.
* 50fe14e: on RSZ-0074 only the named net is routed again (one load taken off and put back),
  and the repair runs again. The second pass met the error on ``net6733`` and then on
  ``net5193`` (a route to 1 of 4 pins from ``place5194/Y``), went on, resized 40 cells (9 up,
  31 to SLVT), swapped pins on 3, and ended at -5.8 ps at SS by its estimate; its hold repair
  added 8 buffers (hold +15.0 ps at FF by its estimate). Its router ended with 0 violations at
  07:43. On its own extracted routes (``5_2_eco`` report): the top's paths +7.2 ps at SS
  (payload memory read data of lane 0 into ``u_tile7/n_gate[0]``), the row paths -6.0 ps
  (``u_tile0/e_shamt[44]`` to ``u_tile7/w_shamt[80]``, 3 endpoints, TNS -13.6 ps), hold at FF
  +15.0 ps on the top's paths, SLVT 810 of 20,095 cells (4.0%).
* The third pass (07:45) found no pin over the slew limit and setup at -6.0 ps on the second
  pass's routes (``repairs of this pass: setup``). Its repair resized 2 cells (1 up, 1 to SLVT)
  and swapped pins on 6, and left the row path at -5.95 ps by its estimate (``RSZ-0062``); 21
  nets went to its router. That route, the top's final database, views and GDS, sign-off of
  iex_cluster and the own checks had not ended when the session's work was landed (about 08:15),
  so this build has no verdict of the top.

The row path at -5.8 ps has no cell of the top on it: tile 0's clock to ``e_shamt[44]`` (509.5
ps), six tiles' feed-throughs of 32.7 to 46.2 ps each and the 4 um channel wires between them,
into tile 7, launched on tile 0's late clock (311.9 ps) and captured on tile 7's early clock
(284.2 ps). On the extracted routes tile 7's clock pin is 7.7 ps later than tile 0's at SS
(302.2 against 294.5 ps), where the clock stage aims at 15 ps. No ECO of the top can size
anything on that path.

The tile
--------

``SIGNOFF PASS iex_tile: 27 passed`` in each ``make signoff`` of this build (06:08 and 07:16;
not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults). From its report: setup
at SS +1.4 ps, hold at FF +0.8 ps (shift +2.7 ps), 25,938 placed cells, utilization 53.66%,
router violations 0, DRC 0, static IR drop 0.597%, power 10.29 mW, clock skew 36.2 ps,
coverage 100% of lines and branches, mutants 93.3% (control 90.0%).

Side runs
---------

* Scan shift on the placed databases (``make CHECK_STAGE=place checks-placed-views
  check-scan``, 311e3c9): PASS, tile chains of 393 to 394 flops (256 bits), top chains 0 to 3 of
  3,144 to 3,152 flops through the eight tiles, chain 4 of 1,975 flops and chain 5 of 66, 384
  bits, 0 errors; 24 minutes.
* Scan shift of the tile's final netlist alone (``checks/scan_shift.py``): PASS, 0 errors.
* The top's three ECO passes and final stage of 1052013 in a copy of the routed top, against the
  stand-in views of the tile instead of its final views (``CLUSTER_FINAL_TILE_VIEWS`` set to
  them), to have a final netlist of the top early: the first pass read -12.0 ps of setup at SS and
  -24.2 ps of hold at FF before and +3.8 and +15.1 ps after; the second pass met no RSZ-0074;
  the third pass found no pin over the slew limit and setup at +3.9 ps and changed nothing
  (``repairs of this pass: none``). Scan shift of that final netlist with the tile's final
  netlist: PASS, the same chains, 384 bits, 0 errors. These figures are of stand-in views and
  are not the design's.
