tile_route_k: the ECO of tile_route_j's routed tile, routed with the clock trunks' rule lifted
===========================================================================================

Superseded by tile_route_l, which adds a second ECO pass on these routes (runs/tile_route_l.rst).

Command: ``make tile-eco`` and then ``make tile``, both with ``BACKEND_THREADS=8 NUM_THREADS=8
TILE_ROUTE_WNS_FLOOR=-1000``, at commit a6d7a0e, from tile_route_j's routed database
``5_route.odb`` (the stages up to detailed routing were not run again); then ``signoff run
signoff/iex_tile.toml -D build=build --out build/signoff/iex_tile``, the record run ``signoff
run signoff/iex_tile.toml -D build=build --only
placement,routing,power,slack,constrained,size,exceptions --record`` and the power run with the
operand gating off (signoff 1.6d).

What changed against tile_route_j: the ECO's detailed route. Every net that keeps its wires
loses the clock tree's non-default rule while the router runs and gets it back before the
database is written (flow/common/eco.tcl, ``eco_finish``).

Why
---

The violations that tile_route_j's ECO route could not mend were read this time. Of the 634
left after 30 passes, 291 lay between a clock net and a supply rail, on M1 and M2, at the
output pins of the tree's BUFx12 buffers all over the tile; after the first pass, 585 of the
1187 violations were metal spacing on M1 and M2. The trunks carry CTS_NDR_115, which doubles the
spacing on every layer, M1 and M2 included (36 nm there). A diagnosis session on the ECO's
database just before detailed routing, not committed, found:

- ``drt::check_drc`` over the corner of the tile with the first violations (0 to 12 um by 40 to
  60 um) finds no clock-to-rail spacing there before routing, the same 26 markers as on the
  routed database of the route stage; so the router made them.
- One router pass with the rule kept: 1,187 violations in 8 min 28 s; with the rule taken off
  the 237 nets that keep their wires: 642 violations, 1 metal spacing on M1 and 11 on M2, in
  2 min 06 s.

Filler placement was ruled out first: taking the fill out of the routed database and putting
it back, with and without the ECO's don't-use list, gives the same 25,506 cells in the same
places.

ECO
---

- Repair as in tile_route_j (same database, same settings): slew and setup repair, then hold
  padding from the SLVT HB1xp67 up; 137 delay cells tried, 28 withdrawn for setup, 102 kept,
  4 taken out by the sweeps; 109 cells added, 14 resized, 241 nets changed. Padding ended after
  its four rounds with 19 endpoints under the 8 ps margin.
- Detailed route: 642 and 55 violations after the first two passes. The router then stopped on
  DRT-1231 at the same pin as in tile_route_j (``u_regfile.entries[745]_reg/SE`` without an
  access point); the retry destroyed the wires of the 178 nets around it, and the route went on:
  1,972, 187, 143, 48, 46 and then 45 violations to pass 30, the later passes taking no CPU
  time. The stage destroyed the wires of the 41 nets named and routed again, twice; 45 each
  time. The stage's report (``5_2_eco_drc.rpt``) keeps those 45 (19 shorts, 18 end-of-line
  keep-outs, 6 spacing, 2 others, 30 on M2).
- A fresh router session on the written database (the rule lifted as in the stage, one pass)
  found 0 violations, and sign-off's routing check passed with 0 router violations, so the 45
  are taken to be a fault of the router's state after the DRT-1231 stop. That was not
  established beyond these two readings.
- The whole ECO stage took 32 minutes, against more than 2 hours without an end in tile_route_j.
- Extracted after repair (flow reports): setup -1.2 ps at SS (TNS -3.6 ps); hold -6.3 ps at FF,
  +5.8 ps at TT, shift -7.4 ps at FF; utilization 53.6%, 25,901 cells, SLVT 4.1%.

Sign-off
--------

``SIGNOFF OPEN iex_tile (not signed off): 26 passed; open: slack``. Routing, DRC (deck on 36 of
the 65 windows), LVS, power, IR, record and the rest passed.

- setup -1.5 ps at SS, one endpoint (``early_results[7]_reg/QN`` to ``e_add_carry[3]``);
  FF +24.1 ps, TT +16.5 ps.
- hold -5.0 ps at FF (``w_add_sign[5]`` to ``early_results[5]_reg/D``, 3 endpoints by 6.5 ps in
  all), shift -3.2 ps at FF (1 endpoint); TT met (+6.1 ps, shift +8.4 ps).
- The hold path runs from the port through five gates into an early-result flop whose clock
  comes through the setup skew buffer (``clock_skew_77474``, 16 ps at FF): capture at 156.1 ps
  against the input budget's reference at 122.5 ps. The pins of these paths had no setup slack
  for a delay cell (``input6134``, ``_37466_``, ``_37468_``, ``place4050`` withdrawn in every
  round for setup), so padding cannot close them.
- power 10.279 mW on the workload; utilization 53.62%; static IR drop 0.597% (4.18 mV);
  25,901 placed cells; 207,072 um of wire.

Power with the operand gating off (``signoff run signoff/iex_tile.toml --only power -D
build=build -D workload="test=workload +gating_off" --out build/signoff/tile_gating_off``):
10.260 mW over 2,398.3 ns, 24.607 nJ, against 10.279 mW over 2,386.1 ns, 24.525 nJ with it on;
the gating saves 0.33% of the workload's energy.

The record run wrote these figures to runs/signoff.csv (setup -0.001475 ns, hold -0.004983 ns,
power 10.2786 mW, wire 207,072 um).
