cluster_grt_ra: the top's global route with layers assigned by resistance
=========================================================================

Input: the top's clock tree database of run signoff_clean_b (commit 7f363d7,
``build/iex_cluster/4_cts.odb``) and its stand-in tile views. Only the global route stage was
run again, by hand with the stage's environment and 2 threads, into a diagnosis folder. The
database of the run itself was not touched.

Cause
-----

At global route signoff_clean_b read -18.8 ps on the top's own paths at SS, 8 endpoints, all
from the load write-back ports into tile 0. The write-back ports sit in the middle of the north
edge (doc/plan.rst, section Floorplan), so byte 0 runs about 170 um west to tile 0. The router
assigns layers by via count, and it put that wire on 141 um of M2 and 33 um of M3:

::

     1   12.2   73.9   39.0 1165.0 v ldwb_data[4] (in)
     1   32.4   19.0   32.7 1197.7 v wire5040/Y (BUFx12f_ASAP7_75t_SL)
               298.6   99.1 1296.7 v u_tile0/n_ld_data[4] (iex_tile)

The same rule split the tile tree's trunk. West of the root it ran on M6, east of it on M4, and
tiles 4 to 7 were clocked 34 ps after tiles 0 to 3 (skew of the tile pins 46.1 ps, of which
15 ps are planned). Tile 0, clocked early, then captures the write-back wire early as well.

Fix
---

``global_route -resistance_aware`` in flow/iex_cluster/global_route.tcl (commit after
7f363d7). The router then weighs each layer by its resistance. Guides of the nets above, after
the first global route of the stage (lengths in um):

.. list-table::
   :header-rows: 1

   * - net
     - by via count (signoff_clean_b)
     - by resistance
   * - ``u_tile0/n_ld_data[4]``
     - M2 141, M3 33
     - M6 141, M7 33
   * - ``u_tile7/n_ld_data[4]``
     - M5 44, M6 142
     - M6 142, M7 44
   * - ``clock_tile_l4_0_net`` (trunk from the root)
     - M4 80, M5 41, M6 124, M7 8, M2 and M3 19
     - M6 212, M7 2
   * - ``clock_tile_l3_0_net``, ``clock_tile_l3_1_net``
     - M4 54 and M6 52; M4 106
     - M6 106; M6 106

The whole stage (first route, electrical repair, insertion match, timing repair):

.. list-table::
   :header-rows: 1

   * - figure at the end of global route, SS unless named
     - signoff_clean_b
     - by resistance
   * - own paths, setup
     - -18.8 ps, 8 endpoints (``ldwb_data[4]`` to ``u_tile0``)
     - +7.9 ps, 0 endpoints
   * - hold at FF
     - +5.1 ps
     - +5.0 ps
   * - tile clock pins
     - 302.7 to 348.8 ps, skew 46.1 ps
     - 273.2 to 290.2 ps, skew 17.0 ps
   * - delay buffers of the insertion match
     - 9
     - 4
   * - cells of the top
     - 20,940
     - 20,482
   * - wire after the first route
     - 373,496 um
     - 369,929 um
   * - overflow
     - 0
     - 0

Before the stage's repairs, the first route alone read -48.6 ps (TNS -3,261 ps) by via count and
-16.5 ps (TNS -320 ps) by resistance. ``-critical_nets_percentage 10`` changed nothing there
(same guides, same slack). Taking M4 out of the channel as well as M2 and M3 put the trunk on
M6 but read -28.1 ps at the end of the stage, so it was not kept.

The tile's global route was tried the same way on signoff_clean_b's tile clock tree database
(4 threads). It read setup -11.0 ps at SS (TNS -62.7 ps) and hold -12.3 ps at FF, against
-10.5 ps (TNS -78.6 ps) and -13.4 ps by via count. The tile's nets are short, so the tile keeps
its layer assignment.

Not checked: detailed routing, extraction and sign-off of a top routed this way. signoff_clean_b
runs without the change, and the next clean run carries it.
