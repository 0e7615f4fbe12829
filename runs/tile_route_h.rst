tile_route_h: useful skew on the early results, one uncertainty per split, hop floor
====================================================================================

Command: ``make tile BACKEND_THREADS=8 NUM_THREADS=8 TILE_ROUTE_WNS_FLOOR=-1000`` at commit
f1a7f34 (placement onward; the ECO stage ran with its default of that time, slew and setup
repair); then ``signoff run signoff/iex_tile.toml -D build=build --out build/signoff/iex_tile``
(signoff 1.6d).

What changed against tile_route_e: the constraints of tile_route_f and tile_route_g (pin-to-pin
feedthrough bounds, the 10 ps hop floor, departures checked without the setup uncertainty), and
the tree stage puts the 32 early-result flops one BUFx12 behind their leaf (10 buffers).

Flow reports
------------

- clock tree: setup -15.0 ps at SS (TNS -0.257 ns), hold -27.8 ps at FF.
- global route: setup -10.5 ps at SS (TNS -0.079 ns), ``w_shamt[40]`` to ``early_results[2]``;
  hold -13.4 ps at FF; utilization 53.49%.
- detailed route: zero violations, about 1 h 30 min.
- ECO, extracted, before repair: setup -22.4 ps at SS (TNS -0.043 ns); hold -20.6 ps at FF,
  -7.2 ps at TT, -11.7 ps shift FF.
- ECO repair (slew and setup): 7 buffers, 13 cells resized; extracted after it: setup -0.2 ps
  at SS, hold -19.0 ps at FF, -5.9 ps at TT, -9.3 ps shift FF; utilization 53.5%, 25,799 cells,
  SLVT 3.9%. The feedthroughs took at most 58.0 ps of their 60.
- A second ECO on the same routed tile, with hold padded along the failing paths as well (in a
  second checkout, ``TILE_ECO_REPAIRS='design setup hold'``, ``TILE_ECO_HOLD_STEPS=pad``),
  reached -6.4 ps of hold at FF but -22.1 ps of setup at SS, so the default stays setup only.

Sign-off
--------

``SIGNOFF FAIL iex_tile (not signed off): 25 passed; failed: record; open: slack``. Record failed
only because the figures moved (hold -17.7 against the recorded -46.0 ps, exceptions 13 against
11); they were not recorded again in this run.

- setup met at every corner: +1.1 ps at SS (was -17.4 ps in tile_route_e).
- hold: -17.7 ps at FF (``w_add_sign[3]`` to ``early_results[2]``, 28 endpoints), -5.3 ps at TT,
  shift -6.9 ps at FF (was -46.0, -33.2 and -40.4 ps).
- power 10.267 mW; the other 25 checks pass, DRC, LVS (traced), gatesim, equivalence, ir and
  clocks among them.

Not run on this tile: the own checks (flat timing, scan, utilization, SLVT) and the layout
picture; the top's ECO against its views finished, and its sign-off run had not ended when
the session stopped.
