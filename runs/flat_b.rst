flat_b: flat row timing with the OR variant of the tile
=======================================================

Run: as flat_a at SS, with the tile of tile_place_d after its tree
(``build/tile112b/iex_tile/4_cts.odb``) and the same top netlist as flat_a, which predates the
top's ties of the row inputs at each crossing's starting byte.

::

   FAIL flat-timing SS: tile-to-tile setup -602.7 ps, hold 224.6 ps over 20 pairs of tiles

   setup  u_tile0 -> u_tile3  worst slack     78.9 ps
   setup  u_tile0 -> u_tile4  worst slack    -79.1 ps
   setup  u_tile0 -> u_tile5  worst slack   -253.6 ps

The worst path now starts at ``u_tile0``'s copy of the byte-1 operand sign (``sign_ex1``), a
register that is always 0 outside byte 1, and runs east through the gated-sign crossing to tile
7. The top netlist of this run still joins tile 0's ``e_gate_sign`` to tile 1, so the timer sees
a path that the current RTL no longer has (tile 1's west input is tied low). In every passing
tile the crossing goes through an input buffer, two BUFx2 hold buffers, an inverter, a NAND2, a
placement buffer and an output buffer. The hold buffers come from the -80 ps minimum input
delay: hold repair put them on the input net that the feedthrough shares with the tile's own
registers, so every pitch of the crossing pays for them.

Findings for the next runs:

* Time the row again with a top synthesized from the current RTL, which removes this path.
* Hold repair must pad the branch into the registers, not the shared input net, or the
  feedthroughs of every crossing carry the hold padding of review R6 six or seven times.
* The flat hold slack between tiles (224.6 ps at SS here, 126.4 ps at FF in flat_a) leaves
  room to revisit that allowance.

Not run: FF, routed parasitics.
