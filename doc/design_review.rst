Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Each
finding below was shown by a failing case. The first ten come from three reviews of the plan
(ordinary operation, limits and mode changes, budgets). C1 to C3 come from a second reading of
the plan and the requirements. The last column names the testbench run (``+test=NAME``) or flow
run that covers the finding, and runs/ says whether it has passed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A producer is cancelled in its EX3 and sets the poison bit at the end of that cycle. A
       consumer of its destination in DS in the same cycle reads the poison bit as clear, then
       reads the wrong value from the register file and reports it.
     - high
     - In DS each source is linked to its producer in RR to EX3 and takes that producer's
       registered cancel. Only an unlinked source takes the stored poison bit.
     - bench ``mispredict`` (consumers at distances 1 to 7), ``trace``, ``random``; Murphi
       pipeline model
   * - R2
     - A four-deep narrow chain after one misprediction needs one replay round per level,
       because the replayed consumers still see stale poison bits.
     - medium
     - As R1: the stored poison bit applies only to a source with no producer in flight.
     - bench ``mispredict`` (chain replays in one round, checked by cycle and by the CANCEL
       counters)
   * - R3
     - A logic or shift result with an exact early value, predicted narrow and truly wide, still
       cancels its distance-1 dependents.
     - medium
     - No change. The requirements ask a replay for every wrong prediction, and one rule for
       every operation keeps the interface and the bench model simple. The replays are counted.
     - bench ``mispredict``
   * - R4
     - Transfers in the first cycles after a core reset are kept or dropped depending on the
       synchronizer's release edge.
     - high
     - New output ``cluster_ready`` from the synchronizer's last stage. Transfers while it is low
       are ignored, and the scheduler sends none.
     - bench ``core_reset``
   * - R5
     - A reset of one domain between a counter request and its acknowledge leaves the handshake
       half done: the next read returns the old counter with OKAY, or the waiting transfer hangs
       through the core reset.
     - high
     - Each request carries a Gray tag that the ``hclk`` side steps once per request and never
       withdraws, and the ``clk`` side answers that tag, taken or, under its core reset, not
       taken. An access ends on its own tag only: OKAY if taken, ERROR if not, so a waiting
       transfer ends during the core reset. A new request waits for the answer to the last one,
       after a fabric reset too. After a core reset the ``clk`` side takes nothing until it has
       seen a tag change, and every tag change that the ``hclk`` side makes while it sees the core
       domain not ready selects no counter. A fabric reset's restart of the tags changes them only
       while the ``clk`` side is paused and takes nothing, and the pause ends once every older
       answer has arrived. A fabric reset during a restart starts it again, so after power-up
       the handshake leaves whatever state it powered up in.
     - bench ``core_reset``, ``fabric_reset``; ``power_up`` (built apart from sign-off)
   * - R6
     - With a 50 ps hold allowance between tiles, skew plus derate on unshared insertion (62 ps
       at the 40 ps target) fails flat hold on short crossings.
     - medium
     - Tile input minimum delays assume the driving clock 100 ps early. Flat hold at SS and FF
       from the first placement on.
     - tile constraints; flat timing script at each placed and routed run
   * - R7
     - Set-less-than with an AO21 in each tile on the westward chain takes 1,132 ps against
       1,111.
     - high
     - The byte pairs cross on their own wires with only port buffers, tile 0 combines them in a
       three-level tree, and the compare path uses SLVT.
     - placed timing of the tile and flat timing of the row, named in the run record
   * - R8
     - The tile cannot hold 54% utilization at 49 x 122 um once scan, repair and taps are added.
     - high
     - The tile is sized for 16% growth and taps, about 53 x 132 um, and the outline comes from
       the first placed run.
     - floorplan check after placement and after routing
   * - R9
     - The width check, misprediction, cancel and poison write in one EX3 cycle take about
       1,187 ps.
     - high
     - Tiles send per-lane width flags north in parallel and the top reduces them. An
       operation's own misprediction is only registered in EX3, and its dependents' cancels are
       formed a cycle later from registered state.
     - placed timing of the EX3 path, named in the run record; Murphi pipeline model
   * - R10
     - The tile's north pins do not fit on every third M5 track of a 49 um edge.
     - medium
     - Every second M5 track on a 53 um edge, M3 as well if needed.
     - floorplan check of pin sides and counts
   * - C1
     - A dispatch write and a grant of one entry in the same cycle meet in the payload memory
       in the next cycle. The plan gave no outcome, and the memory's behaviour on a
       same-address read and write is not defined.
     - high
     - The top compares the two registered indices in PR and forwards the dispatched word to
       DS, so the grant executes the new payload. The outcome is in the interface
       specification, section Collisions.
     - bench ``collisions``
   * - C2
     - With a synchronizer on ``hresetn``, the slave stays in reset for two ``hclk`` cycles
       after the fabric, and a write in the first cycle is answered OKAY and lost.
     - high
     - ``hresetn`` is taken as AHB-Lite defines it, released synchronously to ``hclk``, and used
       directly as the slave's synchronous reset, so the slave and the fabric leave reset on the
       same edge.
     - bench ``fabric_reset`` (fabric model with a default slave holding ``ahb_hready`` high)
   * - C3
     - Operand gating puts a second row crossing (the copied bit 15) ahead of the compare and
       shift crossings, about 1,410 ps and 1,305 ps.
     - high
     - The gating decision in DS excludes compares and shifts. In the tile the compare, shift
       and narrow add read the ungated operand, so the copied sign has no arc into their
       crossings at all.
     - placed timing of the compare and shift paths; bench ``workload`` with gating on

Status of the covering tests and runs
-------------------------------------

* R1 to R5, C1 and C2: the bench runs named above pass at the commit that set the register
  count to 112, and the Murphi models pass (doc/replay_models.rst).
* R6: flat hold between tiles on the routed and extracted databases is +112.9 ps at FF and
  +227.8 ps at SS, and flat tile-to-tile setup +52.6 ps at SS (``make check-flat-timing`` on
  tile_route_e with cluster_route_f; runs/cluster_route_f.rst; the same check fails on a top
  register behind a tile output, -8.4 ps at FF); at placement it was +132.6 ps at
  FF (runs/tile_grt_h.rst). The tile's -80 ps minimum input
  delays are padded with delay cells, which brings the tile back to 54.5% (runs/tile_route_a.rst).
  Inside the tile, ``e_cmp``, ``w_add_sign`` and ``w_word_sign`` into the result registers keep
  -36 to -53 ps of hold at FF, because their late arrival leaves no setup room for padding.
* R7: not met. At global route the compare chain from tile 7 to tile 0 is 45 ps short at
  60 ps a pitch, because the compare leaves its tile late; doc/plan.rst (section Budgets)
  names the bypass change that it needs (runs/tile_grt_f.rst).
* R8: not met. 54.40% after the ECO's setup sizing against 54% (``make check-utilization``
  on tile_route_e); 53.52% after routing in tile_route_d, 55.2% after global route in the
  earlier run tile_grt_h.
* R9: the EX3 width flags now leave the tile from a register; the top's EX3 path has not been
  reported on its own.
* R10: met. 321 north pins on every second M5 track clear of the straps (runs/tile_place_b.rst).
* C3: the arc is gone from the tile's structure (``report_checks`` from ``w_gate_sign`` to the
  compare, shift and narrow-add outputs finds no path); placed timing of the compare and shift
  paths is as for R7.
