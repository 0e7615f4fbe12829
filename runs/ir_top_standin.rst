ir_top_standin: an own static IR check of the top with each payload memory at 2 mW
==================================================================================

Command: ``make check-ir-top CHECKS=build/ir_top CHECK_THREADS=2``, with
``PAYLOAD_POWER_MW=6.98`` for the calibration, on ``build/iex_cluster/6_final.odb`` (cluster_eco_m's
routed top) and the sign-off report of tile_route_l (``build/signoff/iex_tile/report.json``).

Sign-off 1.6d refuses the locked ``[power.macro_mw] fakeregfile_64x64 = -2.98`` (run ir_new), so
the top's power and IR checks do not run there. This check stands in for the static drop until
they do.

What the check does
-------------------

``checks/ir_top.tcl`` reads the routed top, the TT Liberty of the cells, the tile's TT view, the
memory's Liberty, the functional SDC and the top's extracted TT SPEF, and runs OpenROAD's static
grid analysis on VDD and VSS.

- Each tile draws ``power_mw`` of the tile's sign-off report (10.282 mW for tile_route_l). The
  check fails if the figure is missing.
- Each payload memory draws ``PAYLOAD_POWER_MW``, 2.0 mW by default.
- The top's own cells draw OpenSTA's power with the SDC's clocks and an input activity of 0.1
  (``IR_TOP_INPUT_ACTIVITY``) on the extracted parasitics. On cluster_eco_m this gives 13.29 mW,
  where sign-off read 13.44 mW on the workload (123.61 mW less 110.16 mW of macros).
- The feed points are the ``[power]`` sources of ``signoff/iex_cluster.toml``, 36 VDD and 32 VSS
  bumps, which the grid stage derives from ``BUMP_PITCH`` and writes as
  ``reports/power_sources.toml``. Each becomes an M9 square the width of its strap, and the check
  fails if a point is on no M9 strap of its net.
- The supply is the ``voltage_map`` of VDD in the TT Liberty, 0.70 V. The limit is
  ``ir_drop_pct`` of ``signoff/iex_cluster.limits.toml``, 2% per rail.
- The tech LEF states no resistance. The database holds the platform's setRC values per square,
  and M8 and M9 have none. We give both M7's 0.401 ohm per square, as sign-off did in
  cluster_eco_m.

OpenROAD adds the power set for an instance to what OpenSTA finds for it. A first run that set
6.98 mW on each memory drew 11.96 mW a memory (its Liberty 4.98 mW on top) and read VDD 5.19%.
The check now sets each macro to its figure less its Liberty power, sums the current through the
V4 cuts inside each memory from the current file, and fails unless every memory draws its figure
within 1%. The sum counts current that passes along a memory's M4 bars twice, so the lower rail
is judged. At 2 mW, lanes 1 and 2 read 3.13 mA on VSS against 2.86 mA on VDD.

Results
-------

Calibration at 6.98 mW a memory, cluster_eco_m's database:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - rail
     - sign-off (cluster_eco_m)
     - this check
     - difference
   * - VDD
     - 3.55%, 24.8 mV at clock_payload_1 (246.5, 181.7)
     - 3.28%, 22.9 mV at clock_payload_1 (246.5, 181.7)
     - 0.27 points low
   * - VSS
     - 2.13%, 14.9 mV at the lane 0 memory (159.8, 169.8)
     - 2.08%, 14.6 mV at the lane 0 memory (159.8, 169.8)
     - 0.05 points low

Both worst points fall where sign-off put them. In that run each memory drew 9.97 mA, 6.98 mW at
0.70 V. The check reads VDD about 8% under sign-off, which we take to come from the top's own
cells drawing by input activity rather than by the workload, spread over other cells.

With each memory at 2.0 mW (the check's default):

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - rail
     - drop
     - worst point
   * - VDD
     - 2.10%, 14.7 mV
     - clock_payload_1 (246.5, 181.7), beside the lane 2 memory
   * - VSS
     - 1.11%, 7.8 mV
     - place6272 (204.2, 164.7), between the lane 1 and lane 2 memories

Each memory drew 2.857 mA on VDD, 2.00 mW at 0.70 V. The check fails: VDD is 0.10 points
(0.7 mV) over the limit. Scaled by the calibration, sign-off would read about 2.3%.

Bad inputs (``make check-ir-top-selftest``), both failed as they should:

- ``tests/cases/checks_ir_top_tile.json``, a tile report without ``power_mw``: "no power_mw
  above zero".
- each memory at 6.0 mW: VDD 3.05% at clock_payload_1, VSS 1.83% at the lane 3 memory.

Where the grid limits the drop
------------------------------

The VDD bump rows stand at y = 5, 55, 105 and 155 um and the VSS rows at 30, 80, 130 and 180 um.
The four memories fill the north strip from y = 155.9 to 183.9 um. VSS has a row over them, but
VDD reaches them only from the row at 155 um, and the worst point is 27 um north of it.

We measured one change without building the grid again. With ``BUMP_PITCH=30`` the grid stage
would put VDD rows at 2.5, 32.5 ... 182.5 um and VSS rows at 17.5 ... 167.5 um. Half of 30 um is
three half M8 pitches, so ``flow/iex_cluster/pdn.tcl`` accepts the pitch and moves the M8 straps
with the rows. On the present straps we fed the nearest crossings of each net's own strap
instead, VDD at 5, 35 ... 155 and 175 um (63 bumps) and VSS at 20, 50 ... 170 um (48 bumps):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - feed points, memories at 2 mW
     - VDD
     - VSS
   * - 50 um pitch (cluster_eco_m)
     - 2.10%
     - 1.11%
   * - 30 um pitch, emulated
     - 1.48%
     - 0.91%

The emulated last VDD row is 7.5 um south of where the grid stage would put it, so a rebuilt grid
should read no worse. The finer pitch nearly doubles the bumps (111 against 68). Whether the
package allows it is not checked.

What is assumed and not checked
-------------------------------

- M8 and M9 at 0.401 ohm per square, M7's value. Nothing in the kit states them.
- The top's own cells by input activity, not by the workload. The tiles and memories draw fixed
  figures, so only about 13 mW of 123 mW rests on this.
- Each tile as a uniform load at its pins, as in sign-off. The drop inside a tile is the tile's
  own 1% share.
- The memory's 2 mW is the specification's estimate. Its Liberty gives 4.98 mW.
- No dynamic drop and no EM limits.

Bump rows offset
----------------

We kept the 50 um pitch of each net and moved only the VDD rows, 20 um north, so that each
stands 5 um south of a VSS row (VDD at 25, 75, 125 and 175 um, VSS unchanged at 30, 80, 130
and 180 um). The north strip then holds a row of each net. Fed that way on cluster_eco_m's
straps (``IR_TOP_SOURCES`` pointing at a sources file of those rows, each point on a crossing of
its net's M8 and M9 straps), with each memory at 2 mW:

.. list-table::
   :header-rows: 1

   * - feed points
     - VDD
     - VSS
   * - VDD rows half a pitch from VSS (cluster_eco_m)
     - 2.10% at clock_payload_1 (246.5, 181.7)
     - 1.11% at place6272 (204.2, 164.7)
   * - VDD rows 5 um south of VSS
     - 1.62% at clock_payload_1 (246.5, 181.7)
     - 1.11% at place6272 (204.2, 164.7)

The grid stage now places the bumps this way (``BUMP_NET_OFFSET`` of 5 um), and on the
floorplan of cluster_eco_m it wrote the same 36 VDD and 32 VSS points. With the 0.27 points that
this check read under sign-off at 6.98 mW, sign-off would be expected near 1.75% on VDD, which
is an estimate, since sign-off does not run the top's power check. The offset leaves the south
strip's nearest VDD row at 25 um instead of 5 um; the check found no point there near the
worst.
