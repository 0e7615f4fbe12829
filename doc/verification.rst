Verification
============

The testbench (``tb/iex_tb.sv``) drives ``iex_cluster`` at its ports only and checks every
result and cancel against its own model of the interface specification. It was written from the
specification, not from the RTL. The tiles are tested where they stand. The reference model
(``model/iex_model.py``) generates the ALU vectors and a replay trace (``tests/cases/``), which
the bench plays as a cross-check of its own model.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it checks
   * - ``workload``
     - four grants per cycle for 2,000 measured cycles with loads and exact predictions;
       prints ``ops_per_kcycle`` (4,000), ``latency_max`` and ``latency_min`` (7 and 7) and gives
       the activity for power
   * - ``chain``
     - one dependent narrow add per cycle on lane 0; prints ``chain_per_kcycle`` (1,000)
   * - ``alu``
     - all 2,048 generated vectors, result, width class and destination
   * - ``trace``
     - the reference model's 1,024-cycle replay trace, every result and cancel at grant + 7
   * - ``mispredict``
     - review cases R1 to R3, replays of replays, a grant in its own cancel's cycle, narrow
       results predicted 8 bits, wide predictions
   * - ``random``
     - about 3,000 cycles of dependent traffic with the bench as a correct scheduler, about
       2,800 replays, with counter reads in the background
   * - ``core_reset``
     - resets in mid-traffic, transfers ignored while ``cluster_ready`` is low, a dispatch, grant
       and load in the first ready cycle, a core reset inside a counter handshake (R4, R5)
   * - ``fabric_reset``
     - twenty fabric resets cutting a counter read, a fabric model whose ``ahb_hready`` is high
       in the first cycle after reset, MODE reset values, the next read returning the right
       counter (R5, C2)
   * - ``collisions``
     - every pair of write ports on one register, reads in the cycle of a lane and of a load
       write, dispatch against grant of one entry (C1)
   * - ``ahb``
     - the register map, wrong sizes, back-to-back transfers, IDLE and BUSY, counter reads and
       clears, GATE_EN and COUNT_EN while traffic runs
   * - ``models``
     - every case of the model-checking record (doc/replay_models.rst) by cycle, and the two
       counterexamples with the outcome the specification gives
   * - ``counters``
     - 65,600 cycles of four results per cycle, until RESULTS has bit 18 set

Every run prints ``COVER replay <case> <count>`` for the replay cases it saw (distance-1
misprediction, cancelled producer at distances 1 to 4, poison, cancel of a replay, grant in the
cancel's cycle), and ``make check-bench-figures`` requires each to be seen.

Timing exceptions
-----------------

The tile's constraints bound every path from ``n_pos`` by two periods (one in shift mode) and
check no hold on it, because the top ties each tile's position to a constant and one master
serves all eight. The top's row-end constraints hold each tile's ``n_pos`` at its index, and
``make cluster-row-ends`` (in CI) finds every held value at the tile's gates in the flat netlist
of the top and the tile: 1,996 held pins, none wrong. Its bad input holds tile 2's ``n_pos[0]``
at 1 with two other wrong pins, and the check reports all three.

Coverage and mutants
--------------------

``signoff`` measured 100% of lines and 100% of branches over the twelve runs, and the mutant
check passed its bars. Two mutants survive, and both are listed here rather than tested:

* ``u_width_tags``: the tag write stuck off, so every tag stays at 64 bits and no operand is
  ever gated. The tags feed only the gating decision, and gating changes no result, so no port
  shows the difference. Only the clock activity does.
* ``u_reset_sync.ready`` stuck at 1 in the reset of lane 0's issue stages. These stages take
  their valid bits from inputs that are already masked by ``cluster_ready``, and they flush in
  three cycles, so under the specification's minimum reset of three cycles the ports cannot
  show it.

The tile's own mutants are drawn in ``u_tile3``, where the bench tests the tile
(``signoff run signoff/iex_tile.toml --only mutants``, on the RTL with the crossing buses,
commit 9370fa3). The bars pass with five survivors:

* ``u_regfile.g_entry[95].higher[2]`` stuck at 0, which lets write port 2 win over port 3 on
  register 95. The collisions run writes several ports to one register, but never to 95 on
  ports 2 and 3 together. A better test is open.
* ``g_lane[0].u_lane.sign_b`` stuck at 0 in the upper bit of the gated pair. A gated add whose
  two copied signs are both set and that reaches the upper half of the lookahead is not in the
  bench. A better test is open.
* ``position[0] | position[1]`` stuck at 0 in ``upper``. Tile 3 is an upper byte, so the mutant
  equals the design at this position, and no test of ``u_tile3`` can show it.
* ``position[7]`` stuck at 1 in the hop select of the shift amount (``iex_tile_shift``), which
  adds hop 6 of ``w_shamt`` to the amount. In tile 3 that hop comes from beyond the row end and
  is tied low, so the mutant equals the design at this position.
* ``g_lane[2].u_lane.gate_rr`` stuck at 0, which turns lane 2's operand gating off. Gating
  changes no result, so only power shows it.

Known gaps
----------

* Scan is not exercised by the bench; ``make check-scan`` shifts through every chain of the
  netlists instead.
* Counter wrap at 32 bits, reserved bits of MODE and STATUS, and register specifiers at or above
  ``PREG_COUNT`` are not tested.
* The grant in a cancel's own cycle is seen once in the whole bench.
* Whether the tiles are actually gated, and when GATE_EN takes effect, cannot be seen at the
  ports; the power run shows it.
