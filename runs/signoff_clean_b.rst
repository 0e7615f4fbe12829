signoff_clean_b: make signoff from a clean checkout of commit 7f363d7
=====================================================================

Command: ``make signoff`` in a fresh clone of commit 7f363d7, with ``build/`` a link to an empty
folder under /var/cache and the pinned thread counts (tile 8, top 6). Every line of make's
output was stamped with the time. The run started on 24 December 2026 at 16:44:58 UTC.

The commit holds the locked limits without a memory adder (each payload memory at its Liberty
power, 4.98 mW) and with the IR split of 0.8% and 2.2%, an empty ``signoff/pending``, the top's
insertion match with a fixed target, M2 and M3 taken out of the channel over the tile row for
the global router, and two 2.0 um M8 straps per net.

Outcome
-------

The run failed at 19:27:55, after 2 h 43 min, in the tile's second ECO:

::

    [ERROR GRT-0013] Net _06943_ is not present in FastRouteCore structures when trying to
    merge with net eco_hold_83_net8448
    Error: eco.tcl, 76 GRT-0013

Neither level reached sign-off. ``make -k`` then ran the own checks, and all but ``x-reset``
failed on missing final databases, netlists and reports. No verdict line exists for this run.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - tile (8 threads)
     - top (6 threads)
   * - synthesis
     - 16:44:59 to 16:45:39
     - from 16:44:59
   * - floorplan, grid, placement, timing repair
     - to 16:48:52
     - after the stand-in views, to 16:57:34
   * - clock tree and repair
     - to 16:50:42
     - to 17:08:36
   * - global route
     - to 16:54:03
     - to 17:19:29
   * - detailed route
     - to 18:58:26 (2 h 03 min, 17 passes, 0 violations)
     - 1 h 09 min, 12 passes, 0 violations
   * - first ECO (extraction and repair)
     - 18:58:26 to 19:22:20
     - waits for the tile's final views
   * - second ECO
     - 19:22:20 to 19:27:55, stopped on GRT-0013
     - not reached

Figures
-------

The tile repeats signoff_clean_a and tile_route_j at global route: setup -10.5 ps at SS (TNS
-78.6 ps) and hold -13.4 ps at FF. Its detailed route read 16,557, 5,001, 4,347, 652 and 336
violations in the first five passes and 0 in the seventeenth, with no DRT-1231 stop. The first
ECO took the routed tile from setup -22.5 ps at SS and hold -21.5 ps at FF to -2.0 ps and
-7.8 ps, with 107 cells added and 10 resized, and its detailed route ended at 0 violations. The
tile therefore needed its second pass again.

The top, against the stand-in views:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS, own paths
     - hold at FF
     - tile clock pins at SS
   * - clock tree and repair
     - -22.4 ps at u_tile0/n_ld_valid[0], 12 endpoints
     - +4.9 ps
     - 263.4 to 278.0 ps (tiles 6 and 7 15 ps later, as planned)
   * - global route
     - -18.8 ps at u_tile0/n_ld_data[4], 8 endpoints (signoff_clean_a: -61.6 ps, 95)
     - +5.1 ps
     - 302.7 to 348.8 ps, skew 46.1 ps

The insertion match on the global routes added 9 buffers (signoff_clean_a: 38). The rest of
the global route's loss is in the layer assignment, which runs/cluster_grt_ra.rst takes apart
and mends after this run. The top's detailed route ended at 0 violations.

Cause of the stop
-----------------

The second ECO pads hold with delay cells and takes out each cell that costs too much setup.
It took them out with ``remove_buffers``, which merges the cell's two nets. The incremental
global route keeps no structure for a net whose pins all lie in one gcell, so the merge of such
a net with the delay cell's net stopped the router. Every net of the database had its guides,
so the guides were not at fault. The first ECO of this run withdrew cells the same way without
a stop, and so did both ECOs of tile_route_l.

The fix (commit 7f9581c) moves the loads of a withdrawn cell back onto its input net, then
destroys the cell and its output net, so that no nets are merged.

Not run
-------

Sign-off of either level, the top's ECO, the hand-off views, ``signoff run --release`` and every
own check but ``x-reset``.

Resumed build (diagnosis, not a sign-off run)
---------------------------------------------

The same clone was brought to commit 7f9581c and ``make signoff`` was started again at
19:53:16 UTC. The stages are stamped by the content of their inputs, so the stages of both
levels up to the tile's detailed route and the top's clock tree were kept. The tile's ECOs
(eco.tcl changed) and the top's global route and everything after it (the global route now
assigns layers by resistance) ran again. This is one build of two commits, and its figures are
not the verdict of a clean run.

* The tile's first ECO repeated the first run's (107 cells added, 10 resized). The second ECO
  passed the incremental route that had stopped before. It tried 129 delay cells, withdrew 61
  for setup and left 4 endpoints under the 8 ps padding margin. Before final extraction it read
  setup +0.2 ps at SS and hold +0.6 ps at FF, and its detailed route ended at 0 violations.
* ``SIGNOFF PASS iex_tile: 27 passed`` at 20:56:43, 1 h 03 min after the resume. Setup +1.3 ps
  at SS, hold +2.1 ps at FF, shift hold +5.2 ps at FF, power 10.288 mW, IR drop 0.595% (limit
  0.8%), utilization 53.68%, 25,958 placed cells.
* The top's global route repeated runs/cluster_grt_ra.rst exactly: setup +7.9 ps on its own
  paths, tile clock pins 17.0 ps apart. Its detailed route started at 20:03:04.
* The top's detailed route ended at 0 violations at 21:01:55. Extracted, against the routed
  tile's views and before its ECO, the top read setup -17.8 ps at SS (6 endpoints, worst from
  lane 0's payload memory to ``u_tile7/n_rr_sel[7]``) and hold -24.9 ps at FF (20 endpoints,
  worst from ``scan_in[1]`` to ``u_tile0/w_scan[1]``). Its ECO was in detailed route, at 2,292
  violations, when this record was written at 21:46 UTC. The top's sign-off, the views, the own
  checks and ``make handoff`` of this build were not reached by then.
