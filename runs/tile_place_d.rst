tile_place_d: passing signs through an OR in place of a position select
=======================================================================

Flow: ``make BUILD=build/tile112b build/tile112b/iex_tile/4_place.odb``, 4 threads, at the RTL
of this record's commit. Against tile_cts_b (same flow, same register count) only the tile's
row selects changed: ``e_add_sign``, ``e_gate_sign``, ``e_word_sign`` and the shift amount are
now the west input ORed with the starting byte's own bit, which the top's ties at the starting
bytes allow. The bench passes unchanged.

Feedthrough delay at global placement, input pin to output pin, SS:

.. list-table::
   :header-rows: 1

   * - crossing
     - tile_cts_b
     - tile_place_d
   * - ``add_sign``
     - 174.3 ps
     - 113.9 ps
   * - ``word_sign``
     - 131.1 ps
     - 118.1 ps
   * - ``shamt``
     - 149.4 ps
     - 135.1 ps
   * - ``gate_sign``
     - 111.8 ps
     - 122.4 ps
   * - plain crossings
     - 60 to 68 ps
     - 60 to 64 ps

After the SLVT rounds of placement the tile's own WNS is -164.3 ps (TNS -10.2 ns), against
-129.3 ps (TNS -10.4 ns) in tile_cts_b at the same stage. The worst path moved to the signed
compare's inversion in byte 7 (``ctl_ex1[7]_reg`` to ``e_add_carry[3]``), a register with a
fanout across the byte, and the ``w_add_carry`` to ``e_add_sign`` path of tile 1 stays about
130 ps short of its 90 ps split. One placement per variant does not separate the RTL change
from placement noise in the tile's own budgets. The change stays because the one-cycle loop
passes ``add_sign`` six times, where 60 ps a pitch outweighs the tile's own worst path, and
only the flat timing across the row can judge the loop.

The same variant through its clock tree and hold repair
(``build/tile112b/iex_tile/4_cts.odb``): WNS -160.9 ps, TNS -21.4 ns, hold -22.9 ps at SS and
-53.8 ps at FF, 56.4% utilization, 8.0% SLVT, insertion 234.5 ps at SS. The ``add_sign``,
``shamt`` and ``word_sign`` feedthroughs stay at 114, 135 and 118 ps, while ``gate_sign`` grew to
184 ps with hold buffers on it. The worst path is again the signed compare's inversion into
``e_add_carry`` (-160.9 ps), against -129.2 ps in tile_cts_b.

Not run: routing of this variant, and the flat loop with it.
