Integration of the integer execution cluster
============================================

The cluster (``iex_cluster``) is a hard block of 432.000 x 184.950 um on ASAP7. It holds eight
copies of the byte-slice tile (``iex_tile``, 48.816 x 120.420 um) in one row, four payload
memories (``fakeregfile_64x64``) on the north edge, and the top's own logic in a north and a
south strip. It runs on the core clock ``clk`` at 900 MHz and on the fabric clock ``hclk`` at
500 MHz for its AHB-Lite port, and both clocks shift its six scan chains at 100 MHz. Core
integration takes the top, and the tile inside it, as GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF per corner and SDC per mode.

Ports and rules are those of the interface specification. Timing, power and drop come from the
build signoff_clean_m (runs/signoff_clean_m.rst), in which both levels are signed off, unless a
figure names another run. The outline, pin and supply tables and the pictures come from
runs tile_route_l and cluster_eco_m, whose outline and pins the current flow keeps.

Outline and placement
---------------------

.. figure:: ../runs/cluster_eco_m_floorplan.png
   :width: 100%

   The top of run cluster_eco_m. Tiles and payload memories are drawn over the placement of
   the top's own cells, with the north strip, the row with its channels, and the south strip.
   The marks on the edges are the pins.

.. list-table:: Outline and instances (cluster_eco_m)
   :header-rows: 1
   :widths: 30 22 48

   * - item
     - size (um)
     - place
   * - die of the top
     - 432.000 x 184.950
     - core from (1.080, 1.080) to (430.920, 183.870)
   * - tiles ``u_tile0`` to ``u_tile7``
     - 48.816 x 120.420
     - lower left at x = 6.624 + 52.848 k for tile k and y = 17.280, orientation N, byte 0 west
   * - channels between tiles
     - 4.032 wide
     - hold only the straight tile-to-tile nets
   * - south strip
     - 16.2 tall
     - result registers under the tiles' south pins
   * - north strip
     - 46.2 tall
     - payload memories, decode, width tags, replay control, AHB-Lite slave at the east end
   * - payload memories, lanes 0 to 3
     - 8.360 x 28.000
     - lower left x = 155.640 (FN), 188.000 (N), 235.640 (FN), 268.000 (N), y = 155.856

The tile routes on M2 to M6 and the top on M2 to M7. M8 and M9 carry only the supply mesh.
The top's abstract blocks every layer from M1 to M9 over the whole outline, so nothing of the
core may be routed over the block. Its only connections on M9 are the supply pins.

Pins of the top
---------------

Signal pins are 0.024 um wide and 0.096 um deep, on M5 at the north and south edges and on M4
at the east and west edges, at least 0.096 um apart. Groups sit where their logic is, so the
core's wiring should approach each group at its place.

.. list-table:: Top pins by edge (cluster_eco_m)
   :header-rows: 1
   :widths: 10 8 20 10 52

   * - edge
     - layer
     - x or y (um)
     - pins
     - group
   * - north
     - M5
     - 160.3 to 167.7
     - 78
     - lane 0 grant and dispatch: ``iss_valid``, ``iss_index``, ``disp_valid``, ``disp_index``,
       ``disp_payload``, above the pin edge of the lane's memory
   * - north
     - M5
     - 184.3 to 191.7
     - 78
     - lane 1 grant and dispatch
   * - north
     - M5
     - 209.1 to 223.5
     - 150
     - ``ldwb_valid``, ``ldwb_dest`` and ``ldwb_data`` of both load ports, byte 0 westmost, and
       in their midst ``rst_n``, ``cluster_ready``, ``clk`` (x = 216.012), ``scan_en``,
       ``scan_in[4]`` and ``scan_out[4]``
   * - north
     - M5
     - 240.3 to 247.7
     - 78
     - lane 2 grant and dispatch
   * - north
     - M5
     - 264.3 to 271.7
     - 78
     - lane 3 grant and dispatch
   * - north
     - M5
     - 421.4 to 430.0
     - 90
     - ``hclk`` (x = 421.404), ``hresetn``, ``scan_in[5]``, ``scan_out[5]`` and every
       ``ahb_`` port
   * - south
     - M5
     - 8.3 to 423.7
     - 256
     - ``res_data``: byte k of every lane under the ``s_result`` pin of tile k that drives it
   * - south
     - M5
     - 212.8 to 219.2
     - 68
     - ``res_valid``, ``res_width``, ``res_dest``, ``cancel_valid``, ``cancel_index``, lane by
       lane
   * - west
     - M4
     - y 18.300 to 18.588
     - 4
     - ``scan_in[0]`` to ``scan_in[3]``, level with tile 0's ``w_scan`` pins
   * - east
     - M4
     - y 18.300 to 18.588
     - 4
     - ``scan_out[0]`` to ``scan_out[3]``, level with tile 7's ``e_scan`` pins

Pins of the tile
----------------

The tile is one master placed eight times, and its position comes from the strap ``n_pos``,
which the top ties. Each ``e_`` pin of a row crossing faces its ``w_`` partner at the same
height, so facing pins of neighbouring tiles line up across the channel.

.. list-table:: Tile pins by edge (tile_route_l)
   :header-rows: 1
   :widths: 10 8 20 10 52

   * - edge
     - layer
     - x or y (um)
     - pins
     - group
   * - north
     - M5
     - 1.2 to 11.1
     - 71
     - lane 0: ``n_rs1``, ``n_rs2``, ``n_rr_sel``, ``n_imm_sel``, ``n_imm``, ``n_ex_sel``,
       ``n_ctl``, ``n_gate``, ``n_wr_valid``, ``n_wr_dest`` and ``n_flags`` of the lane
   * - north
     - M5
     - 11.2 to 21.4
     - 71
     - lane 1
   * - north
     - M5
     - 21.6 to 26.7
     - 37
     - load port 0 (``n_ld_valid``, ``n_ld_dest``, ``n_ld_data``), ``n_pos``, ``clk``
       (x = 24.444), ``scan_en``, load port 1
   * - north
     - M5
     - 26.8 to 37.3
     - 71
     - lane 2
   * - north
     - M5
     - 37.4 to 47.8
     - 71
     - lane 3
   * - south
     - M5
     - 1.7 to 47.1
     - 32
     - ``s_result``, the tile's byte of lanes 0 to 3 from west to east
   * - west
     - M4
     - y 1.020 to 50.460
     - 516
     - ``w_scan`` lowest, then lane by lane the crossings, each bus with its hops nearest first
   * - east
     - M4
     - y 1.020 to 50.460
     - 516
     - ``e_`` partners of the west pins at the same heights

The crossings are listed in the interface specification, section Tile row crossings. West pins
are inputs except ``w_cmp`` and ``w_shift_hi``, and east pins are outputs except ``e_cmp`` and
``e_shift_hi``.

.. figure:: ../runs/tile_route_l_floorplan.png
   :width: 40%

   The tile of run tile_route_l, its placement coloured by kind of cell. The register file
   fills the upper part, and the pipeline registers and the crossings the lower part.

Supplies and bumps
------------------

There is one supply, VDD and VSS, at 0.63 V and 100 C (SS), 0.70 V and 25 C (TT) and 0.77 V
and 0 C (FF). The top's supply
pins are its M9 straps, 2.0 um wide, running north to south over the whole core.

.. list-table:: Supply pins (cluster_eco_m, tile_route_l)
   :header-rows: 1
   :widths: 14 10 16 60

   * - block
     - net
     - layer
     - straps
   * - top
     - VDD
     - M9
     - 9, centred at x = 13.58 + 50 k um
   * - top
     - VSS
     - M9
     - 8, centred at x = 38.58 + 50 k um
   * - tile
     - VDD
     - M6
     - 22 east-west straps of 0.288 um at a 5.4 um pitch, x 0.540 to 48.276
   * - tile
     - VSS
     - M6
     - 23 straps, interleaved with those of VDD

The grid of the top has M1 and M2 rails, M7 straps of 0.544 um at a 5.4 um pair pitch that
cross the tiles' M6 straps, two M8 straps of 2.0 um per net at each 10 um pitch, and the M9
straps at 50 um. Over each payload memory, M5 and M6 straps join the memory's M4 supply pins to
M7.

The IR analysis feeds the grid from bumps on an array 50 um apart for each net. Each VDD row is
5 um south of a VSS row, so that the north strip with the payload memories has a row of each
net. Each bump sits where an M8 strap of its own net crosses its M9 strap. The core's bump map
must put a bump of the right net on each of these points, or the drop figures below do not
hold. The grid stage writes the list as ``reports/power_sources.toml``, and the ``[power]``
sources of the top's sign-off configuration are a copy.

.. list-table:: Feed points that the grid needs from the core
   :header-rows: 1
   :widths: 12 28 36 24

   * - net
     - x (um)
     - y (um)
     - bumps
   * - VDD
     - 13.58 + 50 k, k = 0 to 8
     - 24.975, 74.975, 124.975, 174.975
     - 36
   * - VSS
     - 38.58 + 50 k, k = 0 to 7
     - 29.975, 79.975, 129.975, 179.975
     - 32

Power and IR drop
-----------------

Sign-off counts each payload memory at its Liberty power, 4.98 mW at 900 MHz, of which 4.84 mW
is on its two clock pins. The specification assumes 2 mW, so the top's drop is judged at a
heavier load than specified. The memory has a typical-only model and an abstract, so either
figure is an estimate. The own check ``make check-ir-top`` takes the memory's power as a setting
(``PAYLOAD_POWER_MW``, 2 mW by default), and keeps the specification's case.

.. list-table:: Power and static drop
   :header-rows: 1
   :widths: 34 30 14 22

   * - figure
     - measured
     - limit
     - run
   * - tile power on the workload
     - 10.285 mW
     -
     - signoff_clean_m
   * - top power on the workload, memories at 4.98 mW
     - 115.4 mW
     -
     - signoff_clean_m
   * - tile static drop
     - 0.597% (4.2 mV)
     - 0.8%
     - signoff_clean_m
   * - top static drop, sign-off at 4.98 mW a memory
     - 2.011%
     - 2.2%
     - signoff_clean_m, two 2.0 um M8 straps per net, offset bump rows
   * - top, own check at 2 mW a memory
     - VDD 1.52%, VSS 0.92%
     - 2.2%
     - signoff_clean_m

The 3% static drop of each rail is split as 0.8% in the tile and 2.2% in the top, because the
drops add; signoff_clean_m sums to 2.609%. The core's grid must feed every point of the feed
point table above.

Hand-off views
--------------

``make tile`` and ``make cluster`` build every view from RTL. ``make tile-views cluster-views``
builds all but the GDS, which ``make tile-gds cluster-gds`` streams. ``make handoff`` then copies the
GDS and views of both levels into ``build/handoff`` with a ``MANIFEST`` of sizes and SHA-256
sums, without building anything. The SDC views of the top
have the row-end constants written in, so each stands without the flow's other files.

The position straps are tie cells in the top's netlist, and they hold the enables of the operand
clock gates of tiles 0 and 1 at 1. OpenSTA passes no clock through a clock gate whose enable is a
constant 1, so a flat timing run with OpenSTA leaves the 128 operand registers of those tiles
without a clock, whatever the SDC says. The hand-off therefore carries
``held_open_gates.tcl``: link the flat design, read the SDC, list the enables held at 1 with
``held_open_enables``, link again, detach them with ``detach_enables``, and only then read the
parasitics and the SDC, as ``checks/flat_sta.tcl`` does.

.. list-table:: Views
   :header-rows: 1
   :widths: 14 40 46

   * - view
     - files
     - what rests on the payload memory's model
   * - GDS
     - ``build/iex_tile/6_final.gds``, ``build/iex_cluster/6_final.gds`` (``make tile-gds
       cluster-gds``)
     - the memory is an empty cell, since it has no layout, and the top's DRC and LVS see it as
       a black box
   * - LEF
     - ``views/iex_tile.lef``, ``views/iex_cluster.lef``
     - nothing, as every layer is blocked over the outline
   * - Liberty
     - ``views/iex_tile_{SS,TT,FF}.lib``, ``views/iex_cluster_{SS,TT,FF}.lib``
     - at the top, the arcs of ``disp_*`` and ``iss_*`` and the clock to the memories are
       estimates, from a typical-only model with a 10% derate
   * - netlist
     - ``views/iex_tile.v``, ``views/iex_cluster.v``
     - the memory is an instance of a cell without contents, modelled for simulation by
       ``ip/fakeregfile_64x64.v``
   * - SPEF
     - ``views/iex_tile_{SS,TT,FF}.spef``, ``views/iex_cluster_{SS,TT,FF}.spef``
     - nothing, but the memory's own wires are not in it
   * - SDC
     - ``views/iex_tile.sdc`` and ``views/iex_tile.shift.sdc``, ``views/iex_cluster.sdc`` and
       ``views/iex_cluster.shift.sdc``
     - nothing
   * - Tcl
     - ``flow/common/held_open_gates.tcl``, for flat timing with OpenSTA
     - nothing

The ``views`` folders are ``build/iex_tile/views`` and ``build/iex_cluster/views``. The top of a
build is made against the tile views of the same build. Figures of the top that count the memory's power, its timing or its clock are
estimates (sections Clocks and Power and IR drop).

Open items
----------

* Flat timing of the whole cluster fails setup at SS by 114.5 ps (signoff_clean_m): the top
  drives the tile's north input ``n_ex_sel`` of tile 7 with a slow slew, and the tile's hold
  cell behind the pin slows down. The tile's views assume a fast slew at its north inputs, so a
  timer that uses the views does not see this. Until the north inputs get a slew bound that the
  views assume and the top holds, time the cluster flat. Tile-to-tile paths meet (setup
  +34.3 ps at SS, hold +137.7 ps at FF). Read by hand on signoff_clean_g, 245 endpoints fail flat
  setup at SS, in every tile, and 1,904 tile input pins see more than 100 ps of slew, up to
  750 ps. A bound of 80 ps in the views cost every north input 17 to 30 ps of setup and left the
  top at -72.6 ps at global route, so it was taken out again (runs/north_slew_a.rst).
* STATUS.CORE_READY rises up to 8 ``clk`` and 8 ``hclk`` cycles after ``cluster_ready``, and
  only while ``hclk`` runs. After a fabric reset that met it at 0 it stays 0 for up to 18 ``clk``
  and 16 ``hclk`` cycles after ``hresetn`` rises, and only while ``clk`` runs (interface
  specification, section AHB-Lite registers).
* After power-up both resets must act, in either order and each of any length that the
  specification allows; until the fabric reset has acted the AHB-Lite port's state is unknown,
  and CORE_READY may read 0 at that reset with the core domain up, which restarts the tags and
  costs the bound above. CORE_READY then reads 1 within the bounds and counter accesses end
  with OKAY (interface specification, section AHB-Lite registers). The ``power_up`` runs test
  this from two fixed power-up states and 900 random ones, with no formal proof
  (doc/verification.rst, section Power-up).
* The tile views of the current flow are written without the SDC's port loads, with the
  crossing inputs at a BUFx6f's slew at SS and TT and at their pins' capacitance at FF, and with
  derated checks. On tile_route_l against flat timing each feedthrough hop reads -0.9 to +5.9 ps
  pessimistic for setup at SS and 2.7 to 5.7 ps pessimistic for hold at FF (runs/views_fix.rst).
  signoff_clean_m's views are of this kind. The top's own views take the same port-load and
  derate repairs; its inputs keep the ideal slew, since their drivers lie in the core.
* The payload memory has a typical-only Liberty model, an abstract and no layout. Its timing
  takes a 10% derate, its power is an estimate, and the chains do not reach it.
* The top's Liberty ``clk`` arcs have ``max_clock_tree_path`` below ``min_clock_tree_path``.
  The maximum appears to end at the tiles' clock pins, and the cause is not known yet.
* The Liberty views are written in functional mode and carry no power data and no supply
  pins. Shift timing at the core's level needs the netlist, the SPEF and the shift SDC.
* The SDC views source the sign-off tool's procedures in ``/opt/signoff/sdc.tcl``, which finds the
  mean clock arrival at the registers, so another timer needs that file or a copy of it.
* The kit has one set of extraction rules, so the SPEF of the three corners differ only in their
  name.
* LVS traces connectivity from the GDS, since the kit has no LVS deck, and sign-off has no
  antenna check for either level.
* ``scan_en`` is untimed at the top in both modes, and there is no capture mode.
