tile_route_b: the tile routed to zero violations, with GDS and hand-off views
============================================================================

Flow: ``make BUILD=build/gr_test tile TILE_ROUTE_WNS_FLOOR=-1000``, 6 backend threads, from the
global route of the clean rebuild recorded in tile_route_a (commit 414f2cb, RTL of commit
849d3b6, before the crossing buses), through fill, detailed routing, the final database, GDS,
the abstract and one timing model and SPEF a corner, each corner in a session of its own. The
global route is the one with the per-layer adjustments 0.30, 0.25 and 0.05 on M2, M3 and M4 to
M6 and a limit of 30 detailed-routing passes.

Detailed routing reached zero violations in its tenth pass after 4 h 16 min, at 10.7 GB.
Against run 2 of tile_route_a (adjustment 0.05 on every layer), every pass ended with fewer
violations:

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
     - 7
     - 8
     - 9
   * - tile_route_a, run 2
     - 21,809
     - 6,661
     - 6,568
     - 1,049
     - 438
     - 318
     - 275
     - 169
     - 149
     - (stopped)
   * - this run
     - 16,661
     - 4,800
     - 4,354
     - 715
     - 254
     - 61
     - 19
     - 9
     - 9
     - 0
   * - minutes, this run
     - 34
     - 54
     - 45
     - 32
     - 18
     - 13
     - 12
     - 10
     - 7
     - 32

The first pass was dominated by end-of-line keep-outs on M2 (5,727 of 16,661). From the sixth
pass on, the remaining violations sat in one spot of the register file near (4 to 7, 101 to
103) um, where the gated clocks of entries 82, 84 and 86 meet, and the router spent its last
four passes there, the first three of them on one thread. A lower cell density over the register file's
clock gates is the next thing to try against that spot.

::

   route: 0 violations left
   final: 0 signal nets without wires
   Total wire length = 202956 um, 354,128 vias

Extracted timing of the final database, from the view stage (one corner a session, the
tile's constraints without port drivers):

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - mean clock insertion
   * - SS
     - -98.2 ps (``n_wr_dest[3]`` to ``u_regfile.entries[62]_reg``)
     - -13.5 ns
     - -41.0 ps
     - 189.6 ps
   * - TT
     - -43.7 ps
     - -0.8 ns
     - -57.5 ps
     - see log
   * - FF
     - -22.9 ps
     - -0.2 ns
     - -65.0 ps (``e_cmp`` into the one-cycle results)
     - 114.9 ps

Setup came out 21 ps better than at global route (-119.8 ps). The worst path is now the
register file's write address into an entry's data input, not a crossing. The OR crossings
still cost 103 ps (``add_sign``) and 126 ps (``shamt``) a pitch here, since this RTL predates
the nearest-first buses. The stand-in views of the same tile after its tree gave a mean
insertion of 188.1 ps at SS and 113.3 ps at FF, within 2 ps of the routed tile, so the top
that was balanced against them (cluster_route_b) sees nearly the tile's real insertion.

The utilization is 54.5% after routing (3,102 of 5,690 um2 of core, taps included), 0.5 points
over the 54% target. The floorplan check passed all 18 items on the final database (372 east
and west pairs at identical height, 4 scan chains of 393 and 394 flops, signal routing on M2 to
M6, supply pins on M6).

Sign-off. ``signoff run signoff/iex_tile.toml -D build=build/gr_test --record`` at commit
04e433c, 20 minutes. Passed: lock, design, bench, coverage, mutants, size, gatesim, placement,
grid, routing, drc (the deck ran on 36 of the die's 65 windows), lvs (connectivity traced from
the GDS, since the kit has no LVS deck), power (10.63 mW on the workload), ir (0.53%, 3.7 mV),
parasitics, corners, clocks, sdc, constrained and exceptions. Failed:

::

   structure  loop (_24278_, place3932, place3933); drivers that can fight: w_shift_hi[1]
   rtl        6 of 412 outputs differ from the RTL: e_add_carry[0], e_add_sign[0], e_shift_lo[1], w_cmp[0], w_cmp[1] and 1 more
   crossings  408 crossings with no [[crossing]] entry: n_pos[2] (asynchronous) to s_result[9]_reg
   electrical 26 pins over the slew limit at SS; worst place5480/A 0.3586 ns (at most 0.32)
   slack      setup/func/SS -0.113 ns, n_wr_dest[3] to u_regfile.entries[62]_reg/D; 531 of 3268 endpoints
              hold/func/FF -0.064 ns, e_cmp[55] to early_results[24]_reg/D; 315 of 3268 endpoints

The structure and rtl failures are one fault of the flow. In the RTL, ``e_shift_lo[1]`` and
``w_shift_hi[1]`` are both driven by bit 1 of the shift operand. In the final netlist the port
buffer of ``w_shift_hi[1]`` drives a renamed net, and the port itself sits on the output of
an internal inverter (``_24278_``) that the tile's own logic reads, so the port carries the
wrong value and the netlist holds a loop. The bench of the tile in place did not show it:
gatesim passed, with the netlist at ``u_tile3`` only. The database itself is right: the port
sits on the output buffer's net, but the floorplan's removal of synthesis buffers had put 307
port pairs on shared nets, and port buffering left the name ``w_shift_hi[1]`` on the internal
net, which write_verilog then wrote as the port. The floorplan now keeps the synthesis buffers
that drive output ports, and the place stage removes them once every port has its own port
buffer (533 removed; feedthroughs still 68.5 to 70.1 ps a pitch at placement). The flow's gate
(``make tile-gate``, in CI) fails a port that shares its net or whose name another net carries:
on this run's placed database it reports ``w_shift_hi[1]``, and on the current flow none. The n_pos crossing now has a ``static`` entry in
the tile's configuration, which this run did not read.

The figures went to runs/signoff.csv. The own checks on the final netlists: row nets, SLVT
share and X after reset passed, utilization failed (54.52% against 54%). Scan shift through
the final netlists is clean in the tile's four chains (256 bits) and reads X at the top's
``scan_out[5]``, one of the two ports with fighting drivers. Flat timing of both final
netlists with each copy's SPEF (cluster_route_b):

::

   flat-timing SS: tile-to-tile setup -401.0 ps, hold 142.4 ps over 23 pairs of tiles
   flat-timing FF: tile-to-tile setup 220.2 ps, hold 74.5 ps over 22 pairs of tiles
   FF overall hold -15.0 ps at u_replay.stage_index[60]_reg/D

Skew, flat, at SS: 159.3 ps over 14,429 registers against the limit of 100 ps, with the tiles'
mean insertions between 543.8 and 560.5 ps and the top's own registers at 493.0 ps. The tiles
agree within 17 ps, and the top's tree, balanced against the stand-in views, runs about 55 ps
early.
