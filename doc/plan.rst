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
  through one synchronizer. Counter reads and clears send a two-bit Gray request tag to ``clk``,
  which answers with the tag of the last request taken and, a cycle later, of the last request
  answered, each bit through one synchronizer; a holding register on ``clk`` is stable until the
  next request is taken. CORE_READY comes from the counters' side of this handshake. After a core
  reset it rises once a request has reached ``clk``, which is answered without being taken. The
  slave sends requests that select no counter while it sees CORE_READY low. A fabric reset while
  it sees CORE_READY low restarts the tags inside a pause: two levels cross to ``clk`` (pause,
  and restarted once the tags have changed), and two from ``clk`` cross back (paused, and paused
  with only the restarted tag seen), each through one synchronizer.
* The core clock enters at the middle of the north edge. A balanced tree drives the eight tile
  ``clk`` pins at the middle of each tile's north edge, and the top's own registers and the
  payload memories get a tree whose insertion matches a tile's. The skew target across all tiles
  is 40 ps against a limit of 100 ps.

Hold between tiles
------------------

Tile-to-tile paths are mostly combinational crossings. Each tile input from another tile
carries a minimum input delay that assumes the driving clock arrives 100 ps early, so hold is
fixed inside the tile (review R6). The north inputs, which the top drives, assume 40 ps, and the
top's hold check holds the rest (section Budgets). The 100 ps covers the 40 ps skew target, 5% derate on about 250 ps of unshared
insertion at each end (25 ps), and margin. Flat hold across the row is run at SS and FF from
the first placement on.

That assumption holds for hop 0 of a row crossing, which comes straight from the neighbour's
registers. Hop h has passed h tiles, and each tile holds its feedthroughs to at least 10 ps
from pin to pin at every corner (a lower bound in its constraints; the fastest feedthrough of
run tile_route_e took 19.0 ps at FF), so hop h assumes -80 + 10h ps. With -80 ps on every hop,
hop 5 of the add sign had no window into the early results: its latest arrival of 840 ps left
181 ps at SS, while hold at FF asked more than 105 ps of the same gates (tile_route_e).

A bound through a tile (a feedthrough, or the lookahead to the word sign) counts from the
input delay, which after the tree includes the reference register's clock arrival, late for
setup and early for hold. The bound adds that same arrival back, so that it holds from pin to
pin. Until run tile_route_e it added the mean arrival, which at SS lay 18.5 ps before the
reference register's late arrival, and the feedthroughs missed their 60 ps by up to 17.4 ps.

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

RTL freeze is declared on the RTL of commit 7cc89c1, which the tile and top of runs
tile_route_c and cluster_route_c are built from. Later RTL changes need a reason from a report,
a review or a failing test. The frozen tile synthesizes to the core of the crossing buses,
48.816 x 120.420 um of die and 5,696.8 um2 of core, and its cells and taps fill 53.5% of it after
global route (run tile_route_c), so the outline stays. The row then has a pitch of 52.848 um
with 4.032 um channels, and the die is 432.000 x 184.950 um.

Power grid and IR drop
----------------------

Each tile has M1 and M2 rails and M5 and M6 straps; its supply pins are the M6 straps. The top
adds M7 straps that land on the tiles' M6 straps and an M8 and M9 mesh fed at a 50 um pitch. The
3% static drop per rail is split as 0.8% in the tile and 2.2% in the top, because the drops add.
The tile was routed at 0.597% (tile_route_l).

The top's grid: M1 and M2 rails, joined to M7 straps of 0.544 um at a 5.4 um pair pitch by via
stacks of two cut columns, so that a stack leaves short bars on M3 to M6 and the cells under the
straps keep their pin access. M8 carries no signals and has two straps of 2.0 um per net, 0.4 um
apart, at each 10 um pitch. M9 has straps of 2.0 um at 50 um. Over each payload memory, M5
straps of 0.216 um at 2.0 um and M6 straps of 0.576 um at 5.4 um join its M4 supply pins to M7.

The bumps sit on an array 50 um apart for each net. Every bump lands where an M8 strap of its own
net crosses its M9 strap, over the via array, which needs an M8 pitch at which half the bump
pitch is an odd number of half M8 pitches (10 um here). In run cluster_route_d the bumps stood
3 um off their M8 straps and the current of each bump ran along 0.4 ohm/sq M9 before it reached
a via: sign-off read VDD 3.67% and VSS 6.51%. With the bumps on the crossings (run
cluster_route_f) it read VDD 3.56% and VSS 2.13%, the worst of both beside the payload memories
on the north edge.

The north strip holds the four memories, their clock buffers and most of the top's logic, about
33 mW in a strip 28 um tall with the memories at their Liberty power. With the rows of both nets alternating 25 um apart, VDD reached it
only from the south. We keep the pitch of each net and put each VDD row 5 um south of a VSS row
(VDD at 25, 75, 125 and 175 um, VSS at 30, 80, 130 and 180 um), so that both nets have a row over
the memories. The offset must be an odd number of half M8 pitches, so that each row stays on its
own net's straps.

Sign-off counts each payload memory at its Liberty power, 4.98 mW at 900 MHz, of which 4.84 mW
is on its two clock pins. That is above the 2 mW that the specification assumes, so the top's
drop is judged at a heavier load than specified. The own check ``make check-ir-top`` takes the
memory's power as a setting (``PAYLOAD_POWER_MW``, 2 mW by default) and keeps the
specification's case. On cluster_eco_m's routes at 4.98 mW a memory, sign-off read VDD 3.07%
where the check read 2.80%, with the rows of that run (runs/ir_grid.rst). With the offset rows
the check read VDD 2.12%, which scales to about 2.33% in sign-off. Most of that drop is on M8,
which carries each memory's current up to 20 um sideways to the nearest M9 strap of its net.
Doubling M8 read 1.63%, against 1.99% for doubling M9, 1.86% for M7 and 2.05% for the memories'
own straps. The kit allows M8 no wider than 2.0 um, so each net has two M8 straps per pitch.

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
passes hop h on as hop h + 1, and the capturing tile picks the hop from the starting byte by its
decoded position. The interface specification gives the buses and the hop rule (section Tile
row crossings). The narrow carry goes from byte 0 to byte 1 only, and the bytes above take a
constant.

A hop that only passes a tile holds a single buffer, at its output. That buffer drives the 4 um
channel and the next tile's wire up to the next output buffer, about 61 um of M4 or M5, which
with two buffer pins is a 13 fF load. At SS this costs about 35 ps, and we budget 40 ps a
pitch. In the tile's own timing the same path also carries the driving cell of the input (the
neighbour's BUFx6f, about 15 ps), so a feedthrough is bounded at the pitch and 20 ps for that
driver. Until run tile_grt_i a hop passed each tile through an input and an output buffer, at
about 60 ps a pitch.

One master serves all eight positions. Hop h of an incoming bus always comes from the tile h + 1
places away, so each hop has an arrival of its own: the departure, 40 ps for each tile passed
and 5 ps for the first channel. The hop that a tile takes follows from its strap, so timing each
hop at its own arrival covers every position at once. Timing each strap as a mode of its own
gave the same worst paths (run tile_grt_i), so the flow and sign-off keep a free strap. The
sign-off configuration lists the farther hops in a file that ``make signoff-hops`` writes from
the constraints.

A departure is the latest arrival at the crossing's output pins, counted from the mean clock
arrival without the setup uncertainty, and the starting tile's constraints check it so: their
output delay leaves the uncertainty out, and the capturing tile counts it once. We take each departure from run tile_grt_i (variant B,
global route, SS) and round it up by 10 to 30 ps. The farthest arrival is that of the last hop
that any tile takes.

.. list-table::
   :header-rows: 1
   :widths: 16 16 10 18 16 16

   * - crossing
     - path
     - tiles passed
     - measured departure (ps)
     - budget departure (ps)
     - farthest arrival (ps)
   * - ``add_carry``
     - tile 0 to 1
     - 0
     - 456
     - 460
     - 465
   * - ``add_sign``
     - tile 1 to 7
     - 5
     - 616
     - 615
     - 820
   * - ``gate_sign``
     - tile 1 to 7
     - 5
     - 159
     - 190
     - 395
   * - ``shamt``
     - tile 0 to 7
     - 6
     - 322
     - 320
     - 565
   * - ``shift_lo``
     - east, 6 at most
     - 6
     - 328
     - 340
     - 585
   * - ``shift_hi``
     - west, 6 at most
     - 6
     - 327
     - 340
     - 585
   * - ``cmp``
     - tile 7 to 0
     - 6
     - 448
     - 460
     - 705
   * - ``look``
     - tile 0 to 7
     - 6
     - 165
     - 190
     - 435
   * - ``word_sign``
     - tile 3 to 7
     - 3
     - 497
     - 510
     - 635

Two departures are set by a path through the starting tile rather than by its registers:

* ``add_sign`` leaves tile 1 once the carry from tile 0 has arrived (460 + 5 ps) and passed
  the carry-to-sign path of tile 1 (141 ps). The constraints time that path through the two
  budgets.
* ``word_sign`` leaves tile 3 once the last lookahead pair from tile 0 has arrived two pitches
  later (275 ps) and passed tile 3's own two-level carry and sum select (222 ps). Each hop of
  ``w_look`` is bounded from its own arrival to the word sign's departure.

Until run tile_route_e each split paid the setup uncertainty twice, once in the starting tile
and once in the capturing tile, the second 30 ps standing in for the skew between tiles. The
add sign's departure and its hop 5 arrival end on the same one-cycle loop, and tile_route_e
missed at both ends (-2.6 ps at the carry's departure, -16.8 ps at hop 5 into the early
results), while flat timing of the same netlists had 52.6 ps to spare between tiles. Each
split now pays it once, the skew between tiles is timed flat (``make check-flat-timing``), and
the carry, the sign and the shift amount leave 10, 20 and 15 ps earlier than the budgets of
tile_route_e (470, 635 and 335 ps). The measured departures of tile_route_e (carry 443 ps,
carry to sign 125 ps, shift amount 284 ps) leave 17, 25 and 36 ps under the new budgets. The
measured column above is that of tile_grt_i.

The early results capture the farthest hops and launch the one-cycle loop. Their flops sit on
the tile tree's free branch, which at SS reaches its registers about 23 ps before the gated
branches of the register file, from whose mean the budgets count. The tile's clock tree
stage puts them one buffer behind their leaf (useful skew), which moves that margin from their
launch to their capture.

The north inputs come from the top's registers and payload memories. Their earliest arrival at
FF was 45 ps ahead of the tile's mean clock in run cluster_route_b, when the top's registers
were clocked about 50 ps early. The top's clock match now aims its registers level with the
tiles, so the north inputs assume -40 ps for hold instead of the -80 ps of the row crossings,
and the top's own hold check through the tile's views covers the rest. The top's south strip
took the tile's results with about 800 ps to spare in the same run, so a result may leave the
tile by 400 ps instead of 150 ps.

Hold repair pads shared branches for the worst of their endpoints, on estimated parasitics. In
the routed tile of run tile_route_b the write address reached a register-file entry through
three HB4xp67 delay cells (457 ps at SS) while the fast corner kept 31 to 159 ps of hold slack
through them. After the last hold repair the flow therefore swaps every delay cell on a failing
setup path for the fastest hold cell that keeps 15 ps of hold slack at every scene.

On the routed tile, hold is padded along the failing paths by the ECO stage
(flow/common/eco.tcl): each endpoint short of 8 ps gets a delay cell in front of the earliest
pin on its path whose setup slack, the worst at every scene, pays for it, and the cell must
leave 5 ps of setup slack at its output. Splitting a net drops its extracted parasitics in the
repair session, so each round of padding starts from the extracted routes read afresh and takes
out any cell whose output has fallen under the floor. Without that, the first padding of
tile_route_h's routed tile judged a pin at 34.4 ps of setup slack that the routes put at
15.6 ps, and the early results went to -16.4 ps at SS. The delay cells go up a ladder from
the SLVT HB1xp67, which takes 1.7 times as long at SS as at FF, to the RVT cells, which take
2.0 times as long: starting at the RVT cell, about 30 ps at SS, the ECO of tile_route_i left 8
early results where no pin kept 5 ps of setup slack behind a cell. The top's ECO has four
passes. The first sets the flavour of the late tiles' clock buffers (below) and repairs slew,
setup and hold on the routed top's extracted routes. The second,
on the first pass's extracted routes, sizes the drivers of pins over the slew limit (hold repair
judges its new nets without wires, and three of its BUFx2 drove loads about 130 um away: 363.7
ps at SS against 320 ps) and repairs setup and hold again. The third, on the second pass's
extracted routes, runs only what those routes still miss: driver sizing for slew, and sizing
and SLVT for setup where any scene's worst setup slack is negative. Its sizing moves cells and
routes their nets again, which moves the slack it judged (signoff_clean_m: +6.4 ps by its
estimate, -7.8 ps on its routes), so a fourth pass does the same on the third pass's extracted
routes with a setup margin of 20 ps instead of 10. The later passes take the
global routes of the nets they edit from the database's guides; where a repair stops on a route
that does not reach its pins (RSZ-0074), that net alone is routed again and the repair goes on
(flow/iex_cluster/eco_later.tcl).

The clock tree's trunks carry a non-default rule that doubles the spacing on every layer. The
ECO's router reads their routed stubs at the buffer pins as breaking that spacing to the rails
and cannot mend them (tile_route_j: 634 violations left after 30 passes, 291 of them between a
clock net and a rail), so every net that keeps its wires loses the rule while the ECO's router
runs and gets it back before the database is written. The ECO of tile_route_k then routed in
32 minutes and passed sign-off's routing check (runs/tile_route_k.rst).

The tile's ECO has a second pass on the first pass's routes with up to eight padding rounds,
since padding mends one path of an endpoint a round: it closed the tile at sign-off (tile_route_l:
setup +1.3 ps at SS, hold +2.0 ps at FF).

All the row's chains run eastward and the longest end in tiles 6 and 7, so the top's clock plan
clocks those two tiles later than the rest of the row. The offset is set by what the top's
sign-off sees, which times the row through the tiles' views. On cluster_eco_l the add sign's
chain from tile 0 into tile 7 missed by 15.1 ps through tile_route_l's views, and the worst
paths out of tiles 6 and 7 had 30.9 ps and more of setup and 56.0 ps of hold at FF. A
lateness of 15 ps at SS closes the chain and leaves more than 15 ps on the paths out of the two
tiles. It costs skew across the tiles' registers: flat, 60.3 ps at SS with the offset against
48.4 ps without (cluster_eco_m), under the 100 ps limit and over the 40 ps target. The clock
tree stage finds the two tiles by instance (u_tile6 and u_tile7), puts BUFx6f delay buffers in
front of their leaf buffers and measures, until each tile's clock pin is reached the offset
after the mean of the other tiles at the slow scene, within 4 ps. On cluster_route_g's placement
one buffer each gave 15.0 and 14.0 ps. The offset is a make setting
(``CLUSTER_TILE_CLOCK_OFFSETS``). That match works on global-route estimates of the clock wires,
and on the extracted routes the lateness comes out smaller: in signoff_clean_l 14.2 ps at the
clock tree stage became 9.0 ps after the top's second ECO pass (tile 7 against the mean of tiles
0 to 5 at SS), and the shift amount's chain from tile 0 into tile 7 missed setup by 6.0 ps. So
the top's first ECO pass sets each late tile's delay and leaf buffers to SLVT, LVT or RVT, a swap
that keeps outline and pins and so needs no new wire, choosing among every combination of levels
for the two tiles the one with the largest worst setup slack over the paths that they launch or
capture, and keeping their hold at or above the ECO's hold margin
(flow/iex_cluster/clock_retune.tcl). Each RVT step moved a tile's clock pin 5.7 to 6.6 ps
at SS and 1.9 to 2.5 ps at FF. On signoff_clean_l's second-pass database all four cells went to RVT:
the tiles' pins 21 ps after the others at SS, the row paths +5.4 ps instead of -6.0 ps, and the
hold of the two tiles' paths +34.3 ps.

The views read each feedthrough of the row 7 to 11 ps slower at SS than flat timing does
(runs/views_accuracy.rst): a crossing input carries its whole internal net, 10.9 fF behind
about 1 kOhm of wire, as a lumped pin capacitance, and the arcs are written with an ideal input
slew. Over the add sign's chain that makes the views 54 ps pessimistic, so the offset above
makes up for the views rather than for the design. At FF the same effect makes the views 4 to
7 ps optimistic for hold on each hop, which the top's 15 ps hold margin covers. A view with the
effective capacitance and the real input slew of each crossing input is not built yet.

At these budgets the tile misses 1.111 ns by 37.2 ps at global route (run tile_route_c),
within 5% of the period. What is left: hop 5 of ``add_sign`` (-37.2 ps), hop 6 of ``shamt``
(-30.3 ps) and ``cmp`` (-14.0 ps) into the one-cycle results, the departure of ``add_carry``
(-10.3 ps) and three feedthroughs (-10.2 ps). The ``add_sign`` chain is held by its departure
of 635 ps, while tile 1 now sends the sign by 599 ps (470 + 5 + 124 ps), so that budget can
come down by about 30 ps. The RTL changes that the runs before tile_grt_i called for (the shift
amount decoded ahead of the bypass fanout, a one-level operand bypass for ``shift_lo`` and
``cmp``, a predecoded write address) are not needed at these pitches and were not made.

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
