tile_route_l: a second ECO pass on tile_route_k's routes; the tile meets timing at sign-off
========================================================================================

Command: ``make tile-eco`` and then ``make tile``, both with ``BACKEND_THREADS=8 NUM_THREADS=8
TILE_ROUTE_WNS_FLOOR=-1000``, at the tree of the commit that added the second pass (the stage
``5_3_eco`` in flow/iex_tile.mk), from tile_route_k's database ``5_2_eco.odb`` and its
extraction; then ``signoff run signoff/iex_tile.toml -D build=build --out
build/signoff/iex_tile`` (signoff 1.6d), once with the pending row ``iex_tile:slack`` still in
place and once without it.

What changed against tile_route_k: a second ECO pass on the first pass's routes, with the same
repairs and up to eight padding rounds instead of four. Padding pads the worst path of each
endpoint in a round, and the next path of the same endpoint waits for the next round. The first
pass's four rounds had padded the AO222 inputs of ``w_add_sign[3]`` and ``[4]`` in front of
``early_results[5]_reg``; the path from ``w_add_sign[5]`` through its third input was left, and
sign-off read it at -5.0 ps of hold at FF.

Flow reports
------------

- Before the pass (the first pass's routes, extracted): setup -0.9 ps at SS; hold -8.1 ps at FF,
  shift -8.9 ps at FF.
- Repair: slew repair inserted 1 buffer, setup repair swapped the threshold voltage of 1 cell;
  padding went through its eight rounds (18, 16, 17, 12, 10, 10, 10 and 9 endpoints under the
  8 ps margin; 13, 11, 11, 6, 4, 3, 3 and 2 cells inserted), tried 167 delay cells, withdrew 114 for setup and kept 42. It left 7
  early results under the margin, where no pin kept 5 ps of setup slack behind a cell:
  ``early_results[0]`` at -0.5 ps and six others at +1.6 to +6.0 ps. 43 cells added, 1 resized,
  91 nets changed.
- Detailed route: 205, 18, 7 and 0 violations in four passes, with no DRT-1231 stop; the pass
  took 22 minutes.
- Extracted after repair: setup +0.7 ps at SS; hold -0.0 ps at FF, shift -0.3 ps at FF, TT
  +11.6 ps; utilization 53.7%, 25,944 cells, SLVT 4.2%.

Sign-off
--------

With the pending row in place: ``SIGNOFF FAIL iex_tile (not signed off): 26 passed; failed:
slack``, the only failure being that nothing failed under the row ``iex_tile:slack``; the row
was removed. Figures:

- setup +1.3 ps at SS, +16.5 ps at TT, +24.1 ps at FF; shift mode met with more than 2.3 ns.
- hold +2.0 ps at FF, +13.0 ps at TT, +19.8 ps at SS; shift +3.9 ps at FF.
- power 10.282 mW on the workload (24.534 nJ); utilization 53.66%; static IR drop 0.597%;
  25,944 placed cells; 207,107 um of wire; 0 router violations; DRC and LVS passed.

The run without the row is at the end of this record.

The layout picture is ``runs/tile_route_l.png`` (``flow/common/layout_picture.py`` from
``6_final.def``, north at the top).

Without the row: ``SIGNOFF PASS iex_tile: 27 passed; not applicable: frozen, macros, antenna,
rebuilt, levels, goals, faults``. The tile is signed off at its own level.

Power with the operand gating off (``signoff run signoff/iex_tile.toml --only power -D
build=build -D workload="test=workload +gating_off" --out build/signoff/tile_gating_off``):
10.264 mW over 2,398.3 ns, 24.616 nJ, against 10.282 mW over 2,386.1 ns, 24.534 nJ with it on;
the gating saves 0.33% of the workload's energy. The record run (``--only
placement,routing,power,slack,constrained,size,exceptions --record``) wrote this run's figures to
runs/signoff.csv.
