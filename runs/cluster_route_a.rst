cluster_route_a: the top routed against stand-in views of the tile
=================================================================

Flow: ``make cluster-standin-views``, then ``make cluster-cts``, ``make cluster-grt`` (floor
-200 ps) and ``make cluster-route CLUSTER_DROUTE_END_ITER=30`` with
``CLUSTER_TILE_VIEWS=build/iex_cluster/tile_views_cts``, 6 threads, then ``cluster-final`` and
``cluster-views`` on 2. The stand-in views are the abstract and per-corner timing models of the
tile of tile_place_d after its tree, with placement estimates in place of wires
(``flow/iex_cluster/standin_model.tcl``). The tile's routed layout did not exist, so this run
has no GDS and no full sign-off run.

::

   outline: tile 48.492 x 119.610 um, pitch 52.560 um, channel 4.068 um
   outline: die 429.660 x 184.140 um

Overflow. In the run before this one, 201 of the 208 gcells of overflow sat on the 48 nets from
tie cells in the south strip to the tile inputs that the top ties low inside a channel
(``w_add_carry`` of tiles 2 to 7, ``w_add_sign`` and ``w_gate_sign`` of tile 1, ``w_word_sign``
of tiles 1 to 3). The channels blocked M1, M3, M5 and M7, so such a net could reach its pin
only across a tile, on layers that the tile blocks. These were also the guides through blocked
layers that had slowed detailed routing. The floorplan now leaves M3 open in each channel up
to 1 um above its highest tied pin, and M7 open over the channels as over the tiles. Global
routing sees M8 at no capacity, so that it uses M7 like the layers below it.

.. list-table::
   :header-rows: 1

   * - global route
     - overflow
   * - ties in the south strip, channels closed
     - 208 (M6 194), 20 extra passes, allowed
   * - M3 open in the channels
     - 20 (M4 12, M6 7, M5 1)
   * - M3 open, M7 open over the channels
     - 0, 15 extra passes

Detailed routing converged in 2 h 27 min with a limit of 30 passes and 21.2 GB at its peak:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 10
     - 30
   * - violations
     - 18,183
     - 6,407
     - 4,972
     - 606
     - 131
     - 71
     - 35
     - 4
     - 2

Two shorts are left, both on M5 in channel 3 on status outputs: global routing took them from
M7 down to M3 in the stretch opened for the tie nets, through M5, which was still obstructed
there. The floorplan script now opens M5 over the same stretch. The final database has no
signal net without wires.

Clock trees. On the routes the north registers came out 70 ps later than the tiles' registers.
The insertion match now runs again on the global routes, and the tile's own insertion is taken
as the midpoint of its shortest and longest clock path. New clock nets are named after their
driver with ``_net`` appended: named like the instance, they lost their parasitics when the
SPEF was read (STA-1652).

Timing of the extracted top, own paths, against the stand-in views (sessions without port
drivers):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup WNS
     - -41.3 ps (``ldwb_valid[0]`` to ``u_tile7/n_ld_valid[0]``), 9 endpoints
     - +136.5 ps
   * - hold WNS
     - +3.9 ps
     - -8.8 ps (scan shift into ``u_width_tags``), 2 endpoints
   * - row paths, setup
     - -406.1 ps, 59 endpoints
     - +209.0 ps
   * - tile clock pin skew
     - 16.9 ps
     - 14.9 ps

These figures come from a copy of the final database with the 53 clock nets renamed, as the
flow now names them. The failing own paths are the load-writeback inputs into the far tiles:
the port budget gives them 560 ps and the tile expects them at 660 ps, which leaves 100 ps for
about 200 um. The row paths are the tile's crossings through the views (gate sign from tile 1
to tile 7 worst, then the shift amount), which tile_grt_e names with their RTL fix.

A trial sign-off with ``--only placement,macros,grid,routing,antenna`` on this database passed
placement, grid and macros. Antenna is N/A on this kit.

Not run: GDS, the full sign-off run, IR drop and power, flat timing with the tile's routed
netlist.
