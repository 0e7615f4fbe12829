tile_route_i: hold padding on the routed tile of tile_route_h
==============================================================

Command: ``make tile BACKEND_THREADS=8 NUM_THREADS=8 TILE_ROUTE_WNS_FLOOR=-1000`` at the tree of
commit 6769416 (the ECO stage onward, from tile_route_h's routed database ``5_route.odb``); then
``signoff run signoff/iex_tile.toml -D build=build --out build/signoff/iex_tile`` and the record
run ``signoff run signoff/iex_tile.toml -D build=build --only
placement,routing,power,slack,constrained,size,exceptions --record`` (signoff 1.6d).

What changed against tile_route_h: only the ECO stage. Its default now pads hold along the
failing paths after slew and setup repair (``TILE_ECO_REPAIRS='design setup hold'``, padding
only, flow/common/eco.tcl). Three faults of the padding were found on the way and mended before
this run:

- Flip-flop and lane pins were never padded: the database keeps the brackets of an instance
  name escaped, and the lookup used the timer's plain names. The first padding of tile_route_h's
  routed tile (in a second checkout) listed 39 scan inputs as "no load pin" for that reason.
- A pin's setup slack was judged before its delay cell went in, so a crossing input with 20 ps
  of setup slack took the whole delay of the fastest cell (about 40 ps at SS): -22.1 ps of setup
  in that first padding. Each cell must now leave 5 ps of setup slack at its output, or it comes
  out again.
- Splitting a net drops its extracted parasitics in the repair session, so the paths through the
  rest of the net read their wire as gone. The second padding (this folder's first ECO, with the
  two faults above mended) judged ``_40710_/B`` at 34.4 ps of setup slack where the extracted
  routes put it at 15.6 ps, and ended at -16.4 ps of setup at SS and -7.0 ps of hold at FF after
  routing. Each round now starts from the extracted routes read afresh and takes out every cell
  under the floor; a diagnosis session (SS and FF, both modes) on the same routed database read -15.2 ps for the worst early
  result after the re-read, against +7.6 ps before it.

Flow reports
------------

- ECO, extracted, before repair (as tile_route_h): setup -22.4 ps at SS; hold -20.6 ps at FF,
  -7.2 ps at TT, -11.7 ps shift FF.
- Repair: 7 buffers and 13 cells resized by slew and setup repair; 109 delay cells tried, 18
  withdrawn at once for setup, 6 taken out by the sweeps, 85 kept; 8 endpoints (early results
  16 to 23) left short, with no pin on their paths that keeps 5 ps of setup slack behind a
  delay cell. 92 cells added, 203 nets changed; detailed routing to zero violations.
- Extracted after repair: setup -0.7 ps at SS, hold -6.6 ps at FF, +6.3 ps at TT, shift -4.8 ps
  at FF; utilization 53.6%, 25,884 cells, SLVT 3.9%.

Sign-off
--------

``SIGNOFF FAIL iex_tile (not signed off): 25 passed; failed: record; open: slack``. Record failed
because the figures moved (hold -5.0 against the recorded -46.0 ps, exceptions 13 against 11);
the record run then wrote the new figures to runs/signoff.csv.

- setup met at every corner: +0.5 ps at SS.
- hold: -5.0 ps at FF (``w_add_sign[4]`` to ``early_results[5]``, 4 endpoints by 13.8 ps in all),
  shift -2.2 ps at FF (1 endpoint); TT met (was -17.7, -5.3 and -6.9 ps in tile_route_h).
- power 10.278 mW; utilization after routing 53.60% (``make check-utilization``: PASS, limit 54%).

The layout picture is ``runs/tile_route_i.png``.
