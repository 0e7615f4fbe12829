tile_route_f: the hop floor and pin-to-pin feedthrough bounds (stopped in detailed routing)
==========================================================================================

Command: ``make tile BACKEND_THREADS=8 NUM_THREADS=8 TILE_ROUTE_WNS_FLOOR=-1000`` at commit
1c0f9b8 (placement onward ran again, since the constraints changed). Stopped during detailed
routing, once tile_route_g and tile_route_h had shown better global routes.

What changed
------------

Read from sign-off's timing of tile_route_e (``build/signoff/iex_tile/timing``) and a session of
our own on its routed database:

- The feedthrough bounds added the mean clock arrival back to a path whose input delay counted
  from the reference register's late arrival. At SS the reference register (a register-file
  entry behind its clock gate) arrived at 249.9 ps late, against a mean of 231.4 ps, so each
  feedthrough had 41.5 of its 60 ps, and 294 of them missed by up to 17.4 ps. The bounds now add
  the reference register's own arrival (late for the upper bound, early for the lower bound).
  With the new constraints on tile_route_e's routed database, sign-off's sdc, constrained and
  exceptions checks pass and the feedthrough misses are gone (``signoff run --only
  sdc,slack,constrained,exceptions``).
- Hop 5 of the add sign into the early results had no window. Its latest arrival of 840 ps
  left 181 ps to the early results' flops at SS, which sit on the tree's free branch 45 ps before
  the reference register once the derates are counted; hold at FF, with -80 ps on every hop,
  asked at least 105 ps of the same gates. Each tile now holds its feedthroughs to 10 ps pin to
  pin at every corner, so hop h arrives no earlier than -80 + 10h ps. The fastest feedthrough of
  tile_route_e took 19.0 ps at FF.

Flow reports
------------

- clock tree: setup -29.7 ps at SS (TNS -0.858 ns), hold -18.7 ps at FF.
- global route: setup -37.6 ps at SS (TNS -0.620 ns), ``w_add_sign[17]`` to
  ``early_results[17]``; the reference register's late arrival was 267.7 ps and the capturing
  flop's early arrival 218.4 ps; ``e_add_carry`` departure -10.0 ps; hold -8.7 ps at FF;
  utilization 53.52%, 25,804 cells.

The hold relief worked (hold at FF at global route -8.7 ps, against -49.4 ps in tile_route_e),
but setup into the early results did not move: the loop from the carry's departure to hop 5
pays the setup uncertainty in both tiles and the clock offset of the free branch at both ends.
tile_route_g and tile_route_h address that.
