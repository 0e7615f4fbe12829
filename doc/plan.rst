Integer execution cluster: implementation plan
==============================================

The cluster executes the RV64I integer ALU operations of one core on four lanes at 900 MHz
(1.111 ns) at the SS corner (0.63 V, 100 C) of ASAP7. It is built as eight identical byte-slice
tiles (``iex_tile``) in one row under a top (``iex_cluster``). Each tile holds one byte of the
register file, the operand bypass, the adders and the result registers. The top holds four
64x64 payload memories, the register width tags and poison bits, replay control, and an AHB-Lite
slave for the mode bits and replay counters. The ports, registers and every rule that is visible
at them are in the interface specification (doc/interface.rst). This note covers how the design
meets them: the pipeline, the floorplan, the clocks, the power grid and the budgets.

Pipeline
--------

Cycles count from the grant. The latency from grant to result is 7 cycles for every operation,
one under the bound of 8 that the scheduler's wake-up counting allows.

.. list-table::
   :header-rows: 1
   :widths: 8 8 16 68

   * - cycle
     - stage
     - where
     - work
   * - 0
     - GR
     - top
     - grant and dispatch write registered at the north edge
   * - 1
     - PR
     - top
     - payload memory read at the granted entry; memory write of the dispatch; same-entry compare
   * - 2
     - DS
     - top, tiles
     - fields decoded, source specifiers compared with the destinations in flight, selects, width
       tags and poison bits read; every tile registers specifiers and controls
   * - 3
     - RR
     - tiles
     - eight read multiplexers per tile, late bypass of the results written this cycle, operand
       registers
   * - 4
     - EX1
     - tiles
     - nine-input operand bypass, the one-cycle result of every operation, dual sums and byte
       generate/propagate registered
   * - 5
     - EX2
     - tiles
     - carry lookahead across the row selects the dual sums; full result registered
   * - 6
     - EX3
     - tiles, top
     - width flags go north, the top reduces them to the width class; cancel formed from
       registered state; register file and poison bit written
   * - 7
     - WB
     - top
     - width tag written; ``res_`` and ``cancel_`` driven from registers

A producer granted d cycles ahead of its consumer reaches it as follows: at d = 1 the one-cycle
result in EX1, at d = 2 the full result in EX1, at d = 3 the full result through the RR late
bypass, at d = 4 and later the register file. The selects are decided in DS and arrive one-hot
and registered.

The one-cycle result
--------------------

The EX1 result is what a dependent at distance 1 sees.

* Add and subtract: bytes 0 and 1 add in tiles 0 and 1, and bit 15 is copied into tiles 2 to
  7. The value is exact whenever the result fits in 16 bits.
* Logic operations are exact in every tile.
* Set-less-than: each tile forms the carry generate and propagate of its byte of A - B, and the
  pairs cross the row westward on their own wires, with only the port buffers of the tiles they
  pass. Tile 0 combines the eight pairs in a three-level prefix tree. For the signed compare,
  tile 7 inverts bit 7 of both operands first.
* Shifts (lanes 0 and 1): each tile passes the operand bytes it has seen to both neighbours,
  with the shift amount from tile 0, so each tile holds a 15-byte window around its own byte and
  forms its result byte directly. The 32-bit forms need bytes 0 to 3 only, which every upper
  tile has seen.

For add and subtract the full result comes in EX2. Each tile passes the registered
generate/propagate pairs of the bytes below it eastward, computes its own carry-in with a prefix
tree and selects one of its two registered sums. The 32-bit forms copy bit 31 of tile 3 into
tiles 4 to 7.

Width check and replay
----------------------

In EX3 each tile sends, for each lane, whether its result byte is all zeros or all ones, and its
bit 7, straight north. The top reduces the 24 flags of a lane to the width class and registers
it with the misprediction. An operation's cancel is formed in its own EX3 from registered state
only: the cancels and widths of its producers were registered at the end of their own EX3, at
least one cycle earlier. This keeps the EX3 path of the top to the flag reduction and one
register (review R9).

The top keeps, per lane, a four-deep history of each EX3's cancel and wide flag. A consumer's DS
records for each source the distance and lane of its most recent producer in RR to EX3, and the
register's poison bit if there is none. In EX3 the consumer's cancel is an OR over its sources
of the recorded producer's history entry, or the recorded poison bit. The rules are in the
interface specification, section Replay.

Operand gating
--------------

When both sources of an add, subtract or logic operation are known to fit in 16 bits (width
tags, or the immediate's own value), no producer is in flight, and MODE.GATE_EN is set, tiles 2
to 7 do not clock that lane's operand registers. They use the copied bit 15 of each operand,
which tile 1 sends east, in place of their own bytes. This is the width-aware gating of
*Width-Aware Fine-Grained Dynamic Supply Gating: A Design Methodology for Low-Power Datapath and
Memory* (section III), done with clock gates because the kit has no power switch. Compares and
shifts are never gated, because their upper bytes would then wait for the copied sign before
their own row crossing. In the tile, the compare pair, the shift slice and the narrow add read
the ungated bypass output, and only the logic unit and the EX2 sums see the copied sign, so the
copied sign has no path into any other crossing.

Register file and bypass
------------------------

Each tile holds ``PREG_COUNT`` entries of 8 bits in flops, with eight read ports (two per lane)
and six write ports (four lanes in EX3, two loads one cycle after ``ldwb_``). Each entry has its
own clock gate, enabled when any write port addresses it. The write data is the
highest-numbered matching port's. The EX1 bypass selects among the four one-cycle results, the
four full results and the operand register. The tile has no reset: every valid bit lives in the
top.

The top keeps a 2-bit width tag and a poison bit for each register, ``PREG_COUNT`` x 3 flops
with six write and eight read ports, reset to 64 bits and clear.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - clock
     - frequency
     - domain
   * - ``clk``
     - 900 MHz
     - tiles, payload memories, replay control, counters
   * - ``hclk``
     - 500 MHz
     - AHB-Lite slave and MODE register, asynchronous to ``clk``
   * - both
     - 100 MHz
     - scan shift

* Every flop has a synchronous reset or none, so every flop is a scan flop.
* ``rst_n`` passes through a two-stage synchronizer whose last stage is ``cluster_ready``.
* ``hresetn`` is synchronous to ``hclk``, as AHB-Lite defines it, and is used directly, so the
  slave leaves reset on the same edge as the fabric.
* Mode bits cross to ``clk`` through one synchronizer each. CORE_READY crosses to ``hclk``
  through one synchronizer. Counter reads and clears use a four-phase request and acknowledge
  handshake with a holding register on ``clk``, which is stable while the acknowledge is high.
* The core clock enters at the middle of the north edge. A balanced tree drives the eight tile
  ``clk`` pins at the middle of each tile's north edge, and the top's own registers and the
  payload memories get a tree whose insertion matches a tile's. The skew target across all tiles
  is 40 ps against a limit of 100 ps.

Hold between tiles
------------------

Tile-to-tile paths are mostly combinational crossings. Each tile input carries a minimum input
delay that assumes the driving clock arrives 100 ps early, so hold is fixed inside the tile
(review R6). The 100 ps covers the 40 ps skew target, 5% derate on about 250 ps of unshared
insertion at each end (25 ps), and margin. Flat hold across the row is run at SS and FF from
the first placement on.

Floorplan
---------

The sizes below are the plan's starting point; the first synthesis and placement replace them,
and the run records in runs/ give the measured values.

* Tile: about 3,200 um2 of cells at synthesis and 16% growth for scan, repair, the clock tree
  and taps give about 3,760 um2. At 54% utilization that is about 7,000 um2 of core, 53 um wide
  and 132 um tall (1:2.5). The register file fills the upper part. The bypass, adders, shift
  slice and result registers form a band across the lower part at the height of the east and
  west pins, so results leave by the south edge and crossings run straight through the band.
* Tile pins: about 320 north pins on every second M5 track of the 53 um edge (0.096 um apart,
  about 550 sites less the straps), 32 south pins, and 516 pins on each of the east and west
  edges on every second M4 track, each ``e_`` pin at the height of its ``w_`` partner. They
  fill about 50 um of the edge from its bottom.
* Row: eight tiles in R0, byte 0 west, with 4 um channels (limit 10 um) that hold only the
  straight tile-to-tile nets. Row width 8 x 53 + 7 x 4 = 452 um.
* North strip, about 36 um: the four payload memories near the middle, pins facing the decode
  logic between them, so the specifier fan-out reaches both ends of the row equally; the AHB
  slave and counters at the east end; grant, dispatch and load pins along the north edge.
* South strip, at least 14 um so that its rows get taps: the result registers under the tiles'
  south pins.
* Die about 465 x 190 um.

As measured, the tile of commit 730bd71 is 48.492 x 119.610 um (5,619.7 um2 of core), and its
cells and taps fill 54.5% of it after global route with delay-cell hold padding
(runs/tile_route_a.rst). The row then has a pitch of 52.560 um with 4.068 um channels, and the
die is 429.660 x 184.140 um (runs/cluster_route_a.rst). The retimed tile of commit 7c35dc7
synthesizes slightly larger and gets 5,690.4 um2 of core at the same 54.5%
(runs/tile_grt_e.rst, variant E), which widens the die by about 2.5 um. The tile with the
crossing buses (commit 5c4d028) keeps that core, 48.762 x 120.420 um of die, and fills 55.3% of
it after global route (runs/tile_grt_f.rst). RTL freeze is not declared yet: the crossing
changes still named under Budgets come first, and the die outline that their tile gives then
joins the limits.

Power grid and IR drop
----------------------

Each tile has M1 and M2 rails and M5 and M6 straps; its supply pins are the M6 straps. The top
adds M7 straps that land on the tiles' M6 straps and an M8 and M9 mesh fed at a 50 um pitch. The
3% static drop per rail is split as 1% in the tile and 2% in the top, because the drops add.
Each payload memory is counted at 2 mW, an estimate, since its model is a typical-only
abstract.

Budgets
-------

The one-cycle narrow loop sets the clock. At SS with LVT cells, from the kit's Liberty and wire
RC, with one tile pitch (57 um) costing about 60 ps for a crossing through port buffers:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - ps
   * - result register clock to output
     - 69
   * - operand bypass, nine inputs, one-hot selects
     - 107
   * - 16-bit add, tile 0 into tile 1
     - 200
   * - bit 15 across six pitches, tile 1 to tile 7
     - 360
   * - result select and setup
     - 60
   * - setup uncertainty
     - 30
   * - 5% derate on data and clock paths
     - 80
   * - clock skew between tile 1 and tile 7
     - 40
   * - total, against 1,111
     - 946

Set-less-than is about 1,050 ps with its pairs on plain wires and the tile 0 tree, and keeps
about 60 ps of margin only with SLVT cells on its path (review R7). The shift crossing is about
945 ps and the EX2 lookahead about 870 ps.

Each crossing that starts in one byte travels on a bus of its own, nearest byte first, as the
shift operand and the lookahead pairs do: the narrow and gated signs from byte 1, the shift
amount from byte 0 and the word sign from byte 3. Each tile drives its own bit on hop 0 and
passes hop h on as hop h + 1 with port buffers only, and the capturing tile picks the hop from
the starting byte by its decoded position. The interface specification gives the buses and
the hop rule (section Tile row crossings). A tile that only passes a crossing holds an input
and an output buffer, and the select is paid once, in the capturing tile. The narrow carry goes
from byte 0 to byte 1 only, and the bytes above take a constant.

One master serves all eight positions, so each crossing is constrained three ways in the tile's
own constraints: the latest arrival at any capturing tile (input to register), the latest
departure from the originating tile (register to output), and one pitch for the feedthrough.

We derive the three from the tile as built. A departure is the latest arrival at the crossing's
output pins from the tile's own registers, and an acceptance is the latest arrival at its input
pins that the registers behind them still take. Both are counted from the mean clock arrival
and leave out the 30 ps setup uncertainty. A pitch is the worst input-to-output delay of the
crossing in one tile with the 5 fF output load of the constraints, which stands in for the 4 um
channel and the next tile's input buffer. The chain runs from the starting tile to the farthest
capturing tile. The figures below were measured in run tile_grt_f (after global route, SS) with
the procedure ``report_crossing_budgets`` of the flow.

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 12 12 12 14 14

   * - crossing
     - path
     - tiles passed
     - departs (ps)
     - pitch (ps)
     - accepted (ps)
     - margin at measured pitch (ps)
     - margin at 60 ps (ps)
   * - ``add_carry``
     - tile 0 to 1
     - 0
     - 466
     - none
     - 730
     - +229
     - +229
   * - ``add_sign``
     - tile 1 to 7
     - 5
     - 614
     - 64
     - 799
     - -171
     - -150
   * - ``gate_sign``
     - tile 1 to 7
     - 5
     - 174
     - 65
     - 424
     - -109
     - -84
   * - ``shamt``
     - tile 0 to 7
     - 6
     - 329
     - 66
     - 548
     - -212
     - -176
   * - ``shift_lo``
     - tile 0 to 7
     - 6
     - 337
     - 65
     - 597
     - -166
     - -136
   * - ``shift_hi``
     - tile 7 to 0
     - 6
     - 343
     - 65
     - 707
     - -63
     - -31
   * - ``cmp``
     - tile 7 to 0
     - 6
     - 449
     - 63
     - 800
     - -63
     - -45
   * - ``look``
     - tile 0 to 7
     - 6
     - 151
     - 62
     - 611
     - +53
     - +65
   * - ``word_sign``
     - tile 3 to 7
     - 3
     - 577
     - 61
     - 741
     - -55
     - -52

The margin is the acceptance less the departure, the tiles passed at the pitch, 5 ps for the
first channel and one uncertainty. It does not include the clock skew between tiles (target
40 ps). Two departures are set by a path through the starting tile rather than by its
registers:

* ``add_sign`` leaves tile 1 once the carry from tile 0 has arrived (466 + 5 ps) and passed the
  carry-to-sign path of tile 1 (143 ps).
* ``word_sign`` leaves tile 3 once the last lookahead pair from tile 0 has arrived two pitches
  later (280 ps) and passed the lookahead tree and sum select of tile 3 (297 ps).

Against run tile_grt_e, which measured the crossings with an OR in every tile after the clock
tree, the buses changed these figures:

* ``add_sign``, ``gate_sign``, ``shamt`` and ``word_sign`` cost 61 to 66 ps a pitch, as the
  plain crossings do, against 115 to 154 ps. At the measured pitch their chains gain 157 to
  305 ps.
* The hop select in the capturing tile (an AND-OR of six or seven inputs behind the branch
  buffer) costs 75 to 90 ps: ``add_sign`` is accepted until 799 ps against 874 ps, and
  ``shamt`` until 548 ps against 635 ps. At the 60 ps pitch of the budgets these two chains
  therefore lose margin, and ``word_sign`` gains 59 ps.
* ``gate_sign`` is accepted until 424 ps against 610 ps. Its last hop passes nowhere, so it is
  not one of the crossing nets that the flow keeps from repair, and hold repair put an RVT
  delay cell on its input and another behind the select, about 120 ps each at SS.
* The crossings whose RTL did not change moved by -59 to +31 ps in acceptance and by -6 to +41 ps
  in departure. The east and west pins now fill 50 um of the edge instead of 36 um, and the
  one-cycle result registers sit 47 ps early in the tile's tree.

The row timed as a whole shows the gain that the tile's own budgets hide. With the method of
run tile_grt_e (eight copies of the tile after its tree, placement-estimated parasitics, the
top's synthesized netlist with an ideal clock), the worst tile-to-tile path at SS went from
-396.3 ps to -35.9 ps. It is still the shift amount from tile 0 into tile 7, now of lane 1.
Tile 1 to tile 7 went from -144.2 ps to +76.6 ps.

Note that one run does not separate a change of 50 ps from noise. Run tile_grt_h changed only
tile 3's word sign, and the crossings that it left alone moved by up to 80 ps in acceptance,
mostly with where hold repair put its delay cells.

The budgets of the constraints keep the departures measured in run tile_grt_e, so that the
runs compare:

* the departure is the measured one plus the uncertainty, rounded up to 5 ps;
* the arrival is the departure plus 60 ps for each tile passed and 5 ps for the first channel;
* every hop of a bus takes the arrival of its farthest capture, because the sign-off port
  budgets name each port once and one master serves all positions;
* the carry-to-sign path of tile 1 gets the difference of the two budgets less the
  uncertainty (145 ps), and the lookahead-to-word-sign path of tile 3 gets 300 ps.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 16 16 28

   * - crossing
     - stage
     - tiles passed
     - departs by (ps)
     - arrives by (ps)
     - direction
   * - ``add_carry``
     - EX1
     - 0
     - 455
     - 460
     - east, tile 0 to 1
   * - ``add_sign``
     - EX1
     - 5
     - 635
     - 940
     - east, tile 1 to 7
   * - ``gate_sign``
     - EX1
     - 5
     - 190
     - 495
     - east, tile 1 to 7
   * - ``shamt``
     - EX1
     - 6
     - 355
     - 720
     - east, tile 0 to 7
   * - ``shift_lo``
     - EX1
     - 6
     - 350
     - 715
     - east
   * - ``shift_hi``
     - EX1
     - 6
     - 355
     - 720
     - west
   * - ``cmp``
     - EX1
     - 6
     - 445
     - 810
     - west, tiles 7 to 0
   * - ``look``
     - EX2
     - 6
     - 190
     - 555
     - east
   * - ``word_sign``
     - EX2
     - 3
     - 615
     - 800
     - east, tile 3 to 7

Each split pays the uncertainty twice, once in the starting tile and once in the capturing
tile, and the second 30 ps stands in for the skew between tiles. Where a chain has no margin
the arrival lies beyond what the capturing tile accepts, so the shortfall shows as an input
violation of that crossing in the tile's own timing. The departures of run tile_grt_f lie up
to 41 ps above these (``add_carry`` 466 ps against 425 ps). A new split would only move the
violations from the capturing tile to the starting one, so it waits for the RTL changes below.

The chains that do not fit need these RTL changes:

* ``shamt``: about 175 ps. The capturing shift slice decodes the late amount itself and fans
  each bit out behind two buffers. Sending the amount decoded from byte 0 (the byte shift and
  the bit shift one-hot, 16 lines a hop) lost 22 ps in run tile_grt_g, because byte 0's decoder
  waits behind the fanout buffers of its bypass output and each one-hot line still needs
  buffers at the capture. A decode that gains must work on the bypass candidates, ahead of that
  fanout.
* ``add_sign``: about 150 ps, from the carry out of byte 0 (466 ps, against 330 ps in the
  estimate above), the carry-to-sign path of tile 1 and the select in front of the one-cycle
  result.
* ``gate_sign``: about 85 ps, most of it the hold padding on its last hop, which must move to
  the branches into the sum registers.
* ``shift_lo`` and ``cmp``: the operand bypass leaves at about 340 ps against the 176 ps of
  the estimate, and the shift slice and the tile 0 tree take the rest. A faster bypass (one
  AND-OR level with SLVT cells) recovers both.
* ``word_sign``: tile 3 now forms the carry of its 32-bit sign from the pairs of bytes 0 to 2
  and the carry in, in a two-level tree of its own. That path is 43 ps shorter than through the
  eight-pair tree, and the chain misses by about 13 ps (run tile_grt_h).

One path outside the row crossings binds once the tile is routed. In run tile_route_b the
register file's write address (``n_wr_dest``, budget 400 ps) reaches an entry's data input
through the write decode and misses by 113 ps at SS. The top drives it from a register in the
north strip, so either that budget comes down to the top's measured departure, or the
address arrives predecoded by lane into the entry groups. The choice needs the top's path
measured against the routed tile's views.

The minimum input delay of review R6 has a cost at the capture as well. Hold repair pads only
where setup allows, and a late crossing that reaches the one-cycle result registers through a
few gates cannot take the padding. Before the buses this was ``w_add_sign`` in tiles 2 to 7
(-63.2 ps at FF in run tile_grt_e). Its hop select adds some delay, and in run tile_grt_f it
misses by -36.4 ps, ``w_word_sign`` by -36.3 ps and ``e_cmp`` by -47.5 ps, each into the result
registers, until these chains arrive earlier.

Size
----

The estimate is about 24,000 cells per tile and 12,000 of the top's own, about 204,000 in all.
The register count moves the size most. It is planned at 128 and may be set from 96 to 160
after the first synthesis, with no change in throughput; the choice and both counts are
recorded in runs/.

Verification
------------

The interface specification and a Python reference model (model/) come first. The self-checking
top-level testbench (tb/) is written from the specification, and tests the tiles where they
stand. Its runs cover the sustained workload (four results per cycle, the latency figures and
the activity for power), a dependent narrow chain, every operation, a trace from the reference
model, every misprediction and cancel pattern, each reset alone, collisions, and AHB traffic.
Two Murphi models check the replay protocol and the pipeline's links and poison bits
(``make model``).
