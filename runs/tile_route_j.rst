tile_route_j: the tile rebuilt from RTL, and an ECO with an SLVT first rung (not finished)
=========================================================================================

Command: ``make tile-route BACKEND_THREADS=8 NUM_THREADS=8 TILE_ROUTE_WNS_FLOOR=-1000`` at commit
e0253f2, on a new machine with an empty build folder; then ``make tile-eco`` with the same
variables and the ECO changes of commit b043b5d.

Status: the ECO's detailed route was still running when the work was landed, so this run has
no final database, GDS, views or sign-off run. Nothing below is a sign-off figure.

Rebuild
-------

Synthesis to global route repeated tile_route_h exactly: 24,493 cells synthesized, the same
outline (48.816 x 120.420 um), clock tree setup -15.0 ps at SS (TNS -0.257 ns) and hold
-27.8 ps at FF, global route setup -10.5 ps at SS (TNS -0.079 ns), hold -13.4 ps at FF and
53.5% utilization. Detailed routing reached zero violations in 2 h 03 min (tile_route_h's
record gives about 1 h 30 min), and did not repeat tile_route_h's routes: extracted, before
repair, setup read -26.7 ps at SS (TNS -0.043 ns) and hold -21.0 ps at FF, -5.8 ps at TT and
-13.2 ps in shift at FF, against -22.4, -20.6, -7.2 and -11.7 ps for tile_route_h.

ECO
---

1. With the committed ECO (delay cells from the RVT HB1xp67 up): 142 cells tried, 40 withdrawn
   for setup, 91 kept, and 17 endpoints (early results 16 to 31 and one lane register) left
   where no pin kept 5 ps of setup slack behind a cell (-7.4 to +6.6 ps against the 8 ps
   margin). The smallest RVT cell cost 28 to 30 ps of setup at SS. Its detailed route then
   stopped on DRT-1231 (``u_regfile.entries[745]_reg/SE`` without an access point, on a net
   that the ECO had not touched). The retry looked for the pin in the error, which carries only
   the message number, found none, and ran the same route again; the run was stopped.
2. With the SLVT HB1xp67 as the first rung (17.3 ps at SS for 10.1 ps at FF at a light load,
   against 26.4 and 13.3 ps for the RVT cell) and a setup factor of 1.9: 137 cells tried, 28
   withdrawn, 102 kept, 4 taken out by the sweeps, no endpoint left without a pin; 109 cells
   added, 14 resized, 241 nets changed. Padding ended after its four rounds with 19 endpoints still
   under the 8 ps margin, so some may stay short after routing.
3. The router stopped on the same pin. Reading the pin from the router's messages and
   destroying only its net's wire gave the same stop; a trial with a site of padding around new
   and resized cells changed nothing and was taken out again. Destroying as well the wires of the
   178 signal nets whose pins span the flop's outline grown by 1 um let the route go on past
   the third pass, where each earlier attempt had stopped, but it did not converge: 3,031,
   1,389, 1,330, 719, 670, 649, 646 and then 634 violations in every pass to the limit of 30.
   The stage then destroyed the wires of the 93 nets named in the violations and routed again
   (2,066 violations after the first pass of that round); that round was running at landing.
   Where the 634 violations lie was not read. This ECO does not yet serve as a result: the next
   step is to read the violation report and the layout around the register-file flop.
