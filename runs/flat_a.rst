flat_a: first flat timing across the row
========================================

Run: ``checks/flat_sta.tcl`` (the script behind ``make check-flat-timing``) at SS, by hand, on
the netlists and placement-estimated parasitics of the tile of tile_cts_b (112 registers, with
its clock tree, before the OR change of tile_place_d) and the top of cluster_cts_a (with its
clock tree), linked flat, with the top's functional constraints.

::

   FAIL flat-timing SS: tile-to-tile setup -505.5 ps, hold 249.4 ps over 20 pairs of tiles;
        overall setup 368.8 ps, hold -225.2 ps at res_data[67]_reg/D

   setup  u_tile0 -> u_tile1  worst slack    361.3 ps
   setup  u_tile0 -> u_tile3  worst slack     60.1 ps
   setup  u_tile0 -> u_tile4  worst slack    -92.4 ps
   setup  u_tile0 -> u_tile7  worst slack   -505.5 ps
   setup  u_tile1 -> u_tile7  worst slack    -85.8 ps
   setup  u_tile7 -> u_tile0  worst slack     58.7 ps

The worst path is the shift amount of lane 0: from ``u_tile0/early_results`` through the
bypass to byte 0's amount, then east through tiles 1 to 6 to the shift slice of tile 7. Each
passing tile costs 138 ps: an input buffer, a NAND2, an AND2 and an inverter (the position
select), a placement buffer and an output buffer. Slack falls by 137.7 ps per tile from tile 3
on, so the budget of 60 ps a pitch is missed by the select's three gates and the extra buffer,
not by the wires. The OR form of tile_place_d leaves one gate on this path in every passing
tile. The narrow add sign (tile 1 to tile 7, -85.8 ps) has the same cause.

Every tile-to-tile hold path has at least 249 ps of slack at SS and 126 ps at FF (the same run
at FF: ``tile-to-tile setup 150.2 ps, hold 126.4 ps``). That slack includes the hold buffers
that the tile's -80 ps minimum input delays (review R6) put behind its inputs, so it does not
by itself show how much of that allowance the row needs; a flat run of a tile repaired against
a smaller allowance would. The top's own hold miss (-225 ps at SS, -174 ps at FF, at the result
registers) comes from the tile's placed views that the top's tree was balanced to.

Not run: any routed parasitics. The top netlist is the 128-register one of
cluster_cts_a, which has the same ports.
