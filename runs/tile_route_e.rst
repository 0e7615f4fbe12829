tile_route_e: the tile with its port budgets corrected, and ECO repair on the routes
===================================================================================

Command: ``make tile BACKEND_THREADS=8 NUM_THREADS=8 TILE_ROUTE_WNS_FLOOR=-1000`` on the RTL of
commit 7cc89c1, from the floorplan of tile_route_d (placement onward ran again, since the
constraints changed), flow of commit 1c16318 up to the route and of commit c04a89c for the ECO
stage and after; then ``signoff run signoff/iex_tile.toml -D build=build --out
build/signoff/iex_tile`` (signoff 1.6d).

Causes and fixes
----------------

Three of tile_route_d's misses came from the port budgets, not from the layout:

- ``w_scan`` counted its earliest arrival from the rising edge (-80 ps), but the neighbour's
  lockup latch only opens on the falling edge. The scan input of ``read_index[6]`` missed hold by
  53.8 ps at FF. Its minimum now counts from the falling edge with the driving tile's clock
  100 ps early, as at the other inputs (475 ps in functional mode, 4,920 ps in shift mode).
  Flat timing (``make check-flat-timing``) times the real path from the latch.
- shift mode gave the north inputs -80 ps, where functional mode gives -40 ps for the same
  launching registers; 542 endpoints missed hold in shift mode alone. Both modes now use -40 ps.
- the load write-back inputs took 660 ps, while the top's wires to the end tiles took 161 ps
  after its own 560 ps budget. The tile had spent the difference on three HB4xp67 hold cells
  (331 ps at SS), and the top missed setup into tile 0 by 58 ps. They now take 760 ps.

The ECO stage now repairs on the extracted routes: slew by ``repair_design`` and then by sizing
each driver of a net over the limit (``repair_design`` judges routed nets by wire-load models
and found 3 of sign-off's 35 pins on tile_route_d), and setup by sizing only, since a new net
has no extracted parasitics in the session.

Flow reports
------------

- clock tree: setup -33.3 ps at SS; hold -51.4 ps at FF before repair.
- global route: setup -37.7 ps at SS, TNS -2.86 ns; hold -10.2 ps at SS, -49.4 ps at FF; the
  hold trim swapped 15 of 39 delay cells on failing setup paths (574.5 ps of setup in all).
- detailed route: zero violations after the 14th pass, 1 h 30 min.
- ECO before repair (extracted, both modes, SS, FF and TT): setup -38.4 ps at SS (TNS
  -2.49 ns); hold -48.9 ps func FF, -41.8 ps shift FF (was -58.3 ps in tile_route_d).
- ECO repair: ``repair_design`` fixed 12 nets (17 buffers, 4 resized), after which no pin was
  over the slew limit; setup sizing resized 490 cells (judged -9.0 ps); 1,022 nets routed again,
  zero violations after 14 passes (1 h 05 min).
- ECO after repair, extracted: setup -18.2 ps at SS (TNS -1.68 ns), worst the feedthrough
  ``e_shift_hi[100]`` to ``w_shift_hi[108]``; hold -47.7 ps func FF, -45.0 ps shift FF;
  utilization 54.4%, SLVT 7.0%.

A first ECO of this run also repaired hold (``repair_timing -hold``, then a delay cell at the
earliest load pin of each failing path whose setup slack could pay for it). Extracted, setup
went from -38.4 to -51.6 ps at SS and hold at FF only from -48.9 to -43.7 ps: the delay cells
took 130 to 160 ps at SS where the session judged half that, and 32 of the 97 endpoints left
were the early results, whose hold paths from ``e_cmp`` and ``w_add_sign`` share their last
gates with the setup-critical ``w_add_sign[17]`` path. That ECO routed to zero violations only
after 14 passes as well. Its views fed the interim top ECO of cluster_route_f. The flow now runs
slew and setup repair only.

Sign-off
--------

The routed tile is drawn in ``runs/tile_route_e.png`` (``flow/common/layout_picture.py`` from
``6_final.def``; north at the top).


``SIGNOFF FAIL iex_tile (not signed off): 24 passed; failed: electrical, record; open: slack``.
Both failures were bookkeeping: no pin is over the slew limit any more, so the pending row for
electrical is removed, and the slack figures were recorded again (``--record``, run
``build/signoff/iex_tile_record``), so that the next full run reads OPEN on slack alone.

- passed: lock, placement, grid, size, structure, design, crossings, parasitics, corners,
  equiv, coverage, bench, rtl, lvs (connectivity traced from the GDS), routing, gatesim, drc,
  mutants (90% and 90%), clocks, exceptions, constrained, power (10.465 mW, 24.971 nJ on the
  workload), sdc, ir (0.551%, 3.86 mV).
- open: slack. Setup -16.8 ps at SS (``w_add_sign[23]`` to ``early_results[24]``, 21
  endpoints); output setup -17.4 ps at SS on the row feedthroughs (``e_shift_hi[100]`` to
  ``w_shift_hi[108]``, 294 endpoints, one dont-touch crossing buffer each); hold -46.0 ps at FF
  (``e_cmp[53]`` to ``early_results[24]``, 62 endpoints), -33.2 ps at TT, -10.9 ps at SS; shift
  hold -40.4 ps at FF (58 endpoints, was 542).
- clock: latency 231.4 ps at SS, skew 31.8 ps, port skew 18.1 ps; utilization 54.40%, 25,808
  cells.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - tile_route_d
     - tile_route_e
   * - setup at SS (worst of reg and port paths)
     - -43.4 ps
     - -17.4 ps
   * - hold at FF
     - -53.8 ps
     - -46.0 ps
   * - hold endpoints failing at FF, func and shift
     - 52 and 542
     - 62 and 58
   * - pins over the slew limit
     - 35
     - 0
   * - power on the workload
     - 10.294 mW
     - 10.465 mW
   * - static drop
     - 0.559%
     - 0.551%

What is left: the early results. Their hold paths from ``e_cmp`` and ``w_add_sign`` share their
last gates with the setup-critical ``w_add_sign[17]`` to ``w_add_sign[23]`` paths, and their flops
sit on the register branch of the tile's tree, 31 ps before the mean arrival at SS (setup) and
up to 30 ps after it at FF (hold), where the mean, from which the port budgets count, is set by
the register file's gated branches, whose gate cell is RVT. A tree that puts the same gate cell
on the register branch would move both ends the right way; it needs a new tile pass and was not
tried. The feedthroughs miss by up to 17.4 ps through a single crossing buffer each.
