ir_grid: the top's static drop at the memories' Liberty power, and the M8 straps
===============================================================================

The locked limits no longer add a figure to the payload memory, so sign-off counts each memory
at its Liberty power, 4.98 mW at 900 MHz, and judges the top's drop against 2.2% per rail.
These runs measure that load on cluster_eco_m's routed top (``build/iex_cluster/6_final.odb``,
routed with the earlier grid: VDD and VSS bump rows 25 um apart, M8 and M9 straps of 1.6 um),
with the tile at tile_route_l's sign-off power (10.28 mW).

Sign-off and the own check at 4.98 mW a memory
----------------------------------------------

``signoff run signoff/iex_cluster.toml --only power,ir`` on that database, with the feed points
of the earlier bump rows (a copy of the configuration whose ``[power]`` sources were those of
commit b456605), and ``make check-ir-top PAYLOAD_POWER_MW=4.98`` with the same feed points:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - rail
     - sign-off 1.6d
     - make check-ir-top
   * - VDD
     - 3.07%, 21.5 mV at clock_payload_1 (246.5, 181.7)
     - 2.80%, 19.6 mV at clock_payload_1 (246.5, 181.7)
   * - VSS
     - passed (the report gives only the failing rail's figure)
     - 1.58%, 11.0 mV at the lane 3 memory (272.2, 169.8)

Sign-off's power check passed on that run (115.61 mW). Sign-off reads VDD 9.8% above the
check at this load, as it read 8% above it at 6.98 mW (runs/ir_top_standin.rst).

With the feed points of the offset VDD rows (this grid's ``[power]`` sources), the check read
VDD 2.12% and VSS 1.58%, at the lane 1 and lane 3 memories. Scaled by sign-off's 9.8%, VDD
would read about 2.33% in sign-off, over the 2.2% limit.

Where the drop is
-----------------

The check was run on the same database with the straps of one layer made wider in the
database before the analysis (a diagnosis script, not committed: each strap of VDD and VSS on
the named layers got an overlapping box of the new width; the vias were left as routed). Each
memory at 4.98 mW, offset feed points:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - change
     - VDD
     - VSS
     - worst VDD point
   * - none
     - 2.12%
     - 1.58%
     - lane 1 memory
   * - M5 and M6 straps over the memories 0.4 um wider
     - 2.05%
     - 1.52%
     - lane 1 memory
   * - M7 straps twice as wide (1.088 um)
     - 1.86%
     - 1.38%
     - lane 1 memory
   * - M9 straps twice as wide (3.2 um)
     - 1.99%
     - 1.49%
     - lane 1 memory
   * - M8 straps twice as wide (3.2 um)
     - 1.63%
     - 1.19%
     - clock_payload_1
   * - M8 and M9 both twice as wide
     - 1.58%
     - 1.12%
     - clock_payload_1
   * - M8 as two 2.0 um straps per net and pitch (one 4.4 um box), M9 2.0 um
     - 1.51%
     - 1.09%
     - clock_payload_1

M8 carries most of the drop: each memory's current runs east or west along M8, 1.6 um wide at
0.4 ohm per square, up to 20 um to the nearest M9 strap of its net. The kit's M8 is at most
2.0 um wide (pdngen stops a 3.2 um strap with PDN-0107), so the grid gives each net two 2.0 um
M8 straps, 0.4 um apart, at each 10 um M8 pitch (``PDN_M8_STRAPS``, ``PDN_M8_GAP``), and M9
straps of 2.0 um. M8 and M9 carry no signals. The feed points do not move: the grid stage on
signoff_clean_a's floorplan wrote the same 36 VDD and 32 VSS points as before.

The last row is an estimate of that grid: one box stands in for each pair of straps, the gap
between them counted as metal and no via added to the second strap. Sign-off's figure for the
grid comes from the routed top of the next clean run.
