Verification
============

The testbench (``tb/iex_tb.sv``) drives ``iex_cluster`` at its ports only and checks every
result and cancel against its own model of the interface specification. The exceptions are the
counter preset of the ``counter_wrap`` run (section Counter wrap) and the power-up states of the
``power_up`` runs (section Power-up), which are deposited inside the design. The bench was
written from the specification, not from the RTL. The tiles are tested where they stand. The reference model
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
       and load in the first ready cycle, a core reset inside a counter handshake (R4, R5), and
       the counter access sweep (section Counter handshake)
   * - ``fabric_reset``
     - twenty fabric resets cutting a counter read, a fabric model whose ``ahb_hready`` is high
       in the first cycle after reset, MODE reset values, the next read returning the right
       counter (R5, C2), fabric resets right after short core resets at ``hclk`` 4.0 ns, a held
       clear at 0.5 ns, and the tag restart sweep at 2.0, 0.7 and 3.3 ns (section Counter
       handshake)
   * - ``collisions``
     - every pair of write ports on every register, reads in the cycle of a lane and of a load
       write, dispatch against grant of one entry (C1), gated adds and subtracts with both copied
       signs set, register specifiers at or above ``PREG_COUNT``
   * - ``ahb``
     - the register map, wrong sizes, back-to-back transfers, IDLE and BUSY, counter reads and
       clears, GATE_EN and COUNT_EN while traffic runs, MODE and STATUS written with their
       reserved bits set
   * - ``models``
     - every case of the model-checking record (doc/replay_models.rst) by cycle, and the two
       counterexamples with the outcome the specification gives
   * - ``counters``
     - 65,600 cycles of four results per cycle, until RESULTS has bit 18 set
   * - ``counter_wrap``
     - RESULTS, MISPREDICT[0] and CANCEL[1] preset just below the wrap, four results in one cycle
       across it, a misprediction and four cancels across it, a clear after it. Built and run
       apart from sign-off (section Counter wrap)
   * - ``power_up``
     - both resets after a power-up, from power-up states of the counter handshake set by a
       deposit: the two cases with the slave paused and restarted set while it sees the core
       domain ready, and a sweep of 300 random power-up states in three orders of the resets.
       Built and run apart from sign-off (section Power-up)

Every run prints ``COVER replay <case> <count>`` for the replay cases it saw (distance-1
misprediction, cancelled producer at distances 1 to 4, poison, cancel of a replay, grant in the
cancel's cycle), and ``make check-bench-figures`` requires each to be seen in a run that passed.
That is all the check judges. The results per 1,000 cycles, the chain rate and the latency bound
and spread are goals of the top's sign-off, which judges them from the same runs.

The AHB monitor checks every transfer of every run. MODE and STATUS must read zero in their
reserved bits.

Directed cases
--------------

The ``collisions`` run holds three groups of directed cases.

* **Write port pairs.** The six write ports (lanes 0 to 3, loads 0 and 1) are paired off in five
  rounds, which together meet all 15 pairs. In each round every register is written by both
  ports of one pair in one cycle, three registers a cycle, so every register sees every pair. The lanes copy
  source registers and the loads land in the same cycle. Every byte of each port's value has four
  bits set and differs from the other ports' bytes, so a register that takes both writes, or the
  lower port's, reads back wrong in every byte. Registers 4 to 111 are covered with the sources in
  registers 0 to 3, and registers 0 to 5 with the sources in registers 108 to 111. Each register
  is read back from the file after its round, by an operation granted 10 cycles or more after
  the register's last writer.
* **Gated adds with both copied signs set.** Each lane adds two narrow negative operands, adds a
  narrow negative immediate, and subtracts a narrow positive operand from a narrow negative one.
  The sources are loaded eight cycles before, so the operations are gated, and the carry runs
  through every upper byte.
* **Specifiers beyond the file.** An operation writes register 120 and reports it on
  ``res_dest``. A mispredicted operation writes register 121, and its dependents through
  registers 121 and 122 are cancelled at distances 1, 2 and 3 and then replayed. Loads write
  registers 112 and 127, a source of 127 gives a result, and a source field of 138 reads register
  10. All 112 registers are read back afterwards, so a write or poison bit that landed in the file
  would show.

Counter handshake
-----------------

The ``core_reset`` run ends with 32 rounds in traffic. Rounds 0 to 15 clear MISPREDICT[2] and
rounds 16 to 31 read it, and a read of RESULTS waits right behind on the bus. ``rst_n`` falls
1 ps plus k eighths of a ``clk`` cycle (k = 0 to 15) after the ``hclk`` edge that takes the first
address phase, and stays low for 3, 3.25, 3.5, 3.75 or 4 cycles. A read of RESULTS just before
each round leaves an earlier value in the holding register. The read behind is repeated until it
ends with OKAY. Every access of the round that ends with OKAY must return its counter as the
bench's model has it in a ``clk`` cycle of its own window, and every round must end with such a
read of RESULTS.

Near its end the ``fabric_reset`` run slows ``hclk`` to 4.0 ns for 32 rounds, where
the slave still sees the core domain in reset for up to two ``hclk`` cycles after it has left it.
Each round clears a counter (RESULTS in even rounds) and resets the core for three to four ``clk``
cycles in full traffic, with ``rst_n`` falling k sixteenths of an ``hclk`` cycle after an ``hclk``
edge (k = 0 to 15). ``hresetn`` is then low for three ``hclk`` edges, the first of them the first
(rounds 0 to 15) or the second (rounds 16 to 31) edge after ``cluster_ready`` rises. Once
STATUS.CORE_READY reads 1, all nine counters are read, and each must hold what was counted since
the core reset as the model has it in a ``clk`` cycle of the read's own window.

It then speeds ``hclk`` up to 0.5 ns for 16 rounds in which a counter
clear waits behind a read that a fabric reset of one edge has cut, and ``rst_n`` falls k quarters
of an ``hclk`` cycle after the read's address phase (k = 0 to 15). The clear must end, and with
ERROR if it ends after ``cluster_ready`` has risen again. Without the slave's ERROR for an access
that has not sent its request when CORE_READY falls, 12 of the 16 clears end OKAY after the
reset (a hand-made mutant of that branch, seed 1).

The run ends with the tag restart sweep, 88 rounds at each of ``hclk`` 2.0, 0.7 and 3.3 ns in
full traffic. ``rst_n`` falls for 3.1 to 3.7 ``clk`` cycles, one ``clk`` cycle to three ``clk``
and two ``hclk`` cycles before the address phase of a counter read, and ``hresetn`` is low for
one or two ``hclk`` edges from the first edge after that address phase or a later one (the first
to the third at 2.0 and 3.3 ns), so that the fabric reset acts 3.0 to 13.75 ns after ``rst_n``
falls, in steps of 0.25 ns. A clear of RESULTS takes the first cycle after ``hresetn`` rises.
Zero to three counter reads go before each round, and after it, once STATUS.CORE_READY reads 1,
all nine counters are read and checked against the model as above. The model counts a clear
answered OKAY as taken and restores the counts for one answered ERROR, which has no effect; for
one cut by a fabric reset it allows either. With the RTL from before the slave's pause (commit
2249ec0) the sweep fails at all three periods; with the pause it passes (runs/tag_restart.rst).

The AHB monitor compares STATUS.CORE_READY with ``cluster_ready``, and expects OKAY or ERROR from
counter accesses, only once ``rst_n`` and ``cluster_ready`` have been still for 8 ``clk`` and 8
``hclk`` cycles and ``hresetn`` for 18 ``clk`` and 16 ``hclk`` cycles, the bounds that the
interface specification gives.

The bench takes ``+hclk_period_ns``, ``+hclk_phase_ns`` and ``+pair_hclk_period_ns`` (the
``hclk`` period of the 32 rounds above). Sign-off runs the twelve runs at the rated clocks, but
for those parts of ``fabric_reset`` that set their own ``hclk`` period. Runs at other clock pairs
are made by hand (runs/reset_pair.rst, runs/tag_restart.rst) and are not part of sign-off or
CI.

Counter wrap
------------

The ``counter_wrap`` run presets counters by a deposit from the testbench on the counter register
(``count`` in ``rtl/iex_counters.sv``), not through the ports. The ports have no way to preset a
counter, and counting up to the wrap takes 2^30 cycles of four results. Our build of the bench
ran the ``counters`` run's 65,600 cycles in 4.4 s, so that would take about 20 hours.

The run writes MODE with COUNT_EN off and waits eight cycles, so that no count is in doubt. It
then makes the deposit at a falling edge of ``clk``, gives the bench's counter model the same
values, reads each preset back over AHB-Lite and sets COUNT_EN again before any result. The
counts that follow come from real traffic at the ports, and every read is checked by the AHB
monitor against the model as in the other runs. ``make bench-counter-wrap`` printed these reads.

.. list-table::
   :header-rows: 1
   :widths: 20 18 40 22

   * - counter
     - preset
     - counted after the preset
     - read
   * - RESULTS
     - 0xFFFF_FFFD
     - four results in one cycle
     - 0x0000_0001
   * - MISPREDICT[0]
     - 0xFFFF_FFFF
     - one misprediction
     - 0x0000_0000
   * - CANCEL[1]
     - 0xFFFF_FFFE
     - four cancels
     - 0x0000_0002
   * - RESULTS
     - 0xFFFF_FFFD
     - ten results
     - 0x0000_0007
   * - RESULTS
     - none
     - a write, which clears it
     - 0x0000_0000

Sign-off does not run it. With ``+test=counter_wrap`` in the bench's list of
``designs/iex_cluster.json``, ``signoff run signoff/iex_cluster.toml --only design`` failed on
two items, ``bench/runs: 13 runs (at most 12)`` and ``bench/inside: 3 places where the bench
reaches inside the design``. So the list keeps its twelve runs, and the deposit is made by
``tb/iex_tb_preset.sv``, a top that holds ``iex_tb`` and is no part of the sign-off bench.
``make bench-counter-wrap`` builds that top with Verilator and the kit's model of the clock gate,
runs ``+test=counter_wrap`` and passes on ``BENCH PASS``. CI runs it in its function stream. The sign-off build has no preset, and
there the run fails with an error that says so. Sign-off's mutants are therefore never run
against the wrap.

We saw the run fail on a bad input. A copy of ``iex_counters.sv`` in the build folder that holds
at 0xFFFF_FFFF in place of the wrap, built by the same target with ``WRAP_RTL`` naming it, read
0xFFFF_FFFF four times where the table has 1, 0, 2 and 7. The directed checks and the AHB monitor
both reported it, and the run ended with ``BENCH FAIL``.

Power-up
--------

The ``power_up`` runs set the power-up state of the counter handshake by a deposit from
``tb/iex_tb_preset.sv``, the top of section Counter wrap: every register of the handshake on
both sides, the stages of its seven synchronizers, the slave's response registers and MODE, and
where ``rst_n`` falls at power-up the core reset synchronizer. The bench cannot reach these
states through the ports, since a reset sets them. Each case ends, once the bounds of the
interface specification (section AHB-Lite registers) have passed, with a STATUS read that must
show CORE_READY 1, a clear that must end OKAY and a read of all nine counters that must end OKAY
and hold what the model counts since the core reset.

* ``+power_up=1``: clk rising at multiples of 1.112 ns, hclk at 0.814 ns and every 2.0 ns. The
  slave powers up paused with restarted set, request tag 10 and its CORE_READY synchronizer at 1;
  the core domain with ready and paused set and its core reset synchronizer at 0. ``rst_n`` and
  ``hresetn`` fall at 0.04 ns, ``hresetn`` rises after the hclk edges of 0.814 and 2.814 ns,
  ``rst_n`` at 8.197 ns; STATUS is read at the hclk edge of 80.814 ns.
* ``+power_up=2``: the same clk, hclk at 1.753 ns and every 2.0 ns, the same slave state, the core
  domain out of reset. ``hresetn`` is low for the seven hclk edges from 1.753 to 13.753 ns,
  ``rst_n`` from 23.985 to 29.496 ns; STATUS is read at the hclk edge of 71.753 ns.
* ``+power_up=0``: 300 power-ups at clk 1.111 ns, each from random bits of the run's seed on all
  the registers above, in turn: both resets falling together, ``hresetn`` low for one to three
  hclk edges and ``rst_n`` low from 3.1 clk cycles up to six clk cycles past the rise of
  ``hresetn``; the fabric reset first, for one to eight edges, and the core reset 0 to 20 ns after
  it; the core reset first, with ``hresetn`` high at power-up and falling 0 to 30 ns after
  ``rst_n``, for one to eight edges. ``make bench-power-up`` runs it at hclk 2.0, 0.556 and
  4.448 ns with seeds 1, 2 and 3.

``make bench-power-up`` builds the top as ``make bench-counter-wrap`` does, runs the five and
passes when each prints ``BENCH PASS``. CI runs it in its function stream.

No traffic runs during these runs, so every count read is 0 and the clear has nothing to clear;
the counts themselves are tested by the other runs. All five pass on the current RTL. On the RTL
of commit d684182, where only a fabric reset that met the core domain seen not ready restarted
the tags, all five fail (runs/power_up.rst).

Power workloads
---------------

The ``workload`` run takes ``+width_mix=paper``, which draws the operand widths of opcodes 0 to 8
so that 36% of operations have both operands within 16 bits, 57% both within 32 bits and 7%
wider. These are the shares of integer additions in section I, Fig. 1(e), of "Width-Aware
Fine-Grained Dynamic Supply Gating: A Design Methodology for Low-Power Datapath and Memory". It
also takes ``+gating_on``, which writes MODE with gating on, so that its traffic starts in the
same cycle as a ``+gating_off`` run. Every workload run prints the width mix it granted. Without
these options the run's stimulus is unchanged, and 60% of the existing workload's additions
have both operands within 16 bits. On equally long runs of tile_route_l the gating saves 0.24%
of the energy on the existing workload and 0.12% on the paper's mix, for 356 cells and
40.4 um2, 1.3% of the tile's cell area (runs/power_width_mix.rst). The 0.33% recorded before
compared runs of unequal length.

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

``signoff`` measured 100% of lines (333 of 333) and 100% of branches (113 of 113) over the
twelve runs of this bench, in the top's sign-off of ``make ci``, and the mutant check passed its
bars there.

The mutants of both levels were run with ``signoff run signoff/iex_tile.toml --only
bench,mutants`` and the same for the top: the tile on the frozen RTL with the bench of commit
0821fde, the top on the RTL of commit dac629c with the bench of commit f93605f. The outputs are
not committed.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - level
     - drawn over all modules
     - control logic
     - survivors
   * - top
     - 29 of 30 caught, 4 proved equivalent (bar 26)
     - 18 of 20 caught, 1 proved equivalent (bar 14)
     - 3
   * - tile
     - 28 of 30 caught, 2 proved equivalent (bar 26)
     - 18 of 20 caught, 1 proved equivalent (bar 14)
     - 4, one fewer than before this bench

Three mutants of the top survive. For the first two no test at the ports can show the change;
the third changes only how soon CORE_READY rises, within the specification's bound:

* ``u_width_tags`` ``|tag_hit`` stuck at 0, so the tag write is off, every tag stays at 64 bits
  and no operand is ever gated. The tags feed only the gating decision, and gating changes no
  result, so no port shows the difference. Only the clock activity does.
* ``u_reset_sync.ready`` stuck at 1 in the reset of lane 0's issue stages. These stages take
  their valid bits from inputs that are already masked by ``cluster_ready``, and they flush in
  three cycles, so under the specification's minimum reset of three cycles the ports cannot
  show it.
* ``u_counters.restarted_seen`` stuck at 1 in ``paused_restarted``, so the core domain reports
  the restarted tag as soon as it sees pause and tag 00 twice, without waiting to see
  restarted. This differs from the design only in a restart that begins with tag 00 already
  sent and seen: there the restart changes neither the tag nor what the core domain has seen,
  the core domain takes a request only on a tag change, and the pause ends up to about two
  ``clk`` and two ``hclk`` cycles sooner, so CORE_READY rises sooner. The specification bounds
  that rise from above only. This is by reasoning; the mutant check's proof did not settle it.

The draw on the RTL of dac629c also held the restart condition inverted in the logic of
``held_select``, so that a counter access that waits for the answer to a cut request sends a
select that was never written. It survived the bench of d81389a, whose AHB monitor leaves reads
right after a fabric reset unjudged. The ``fabric_reset`` run now checks the counter read of
each R5 round against the model, and the mutant is caught.

Sign-off tests the tile through the top, and its note names all eight tile instances. The
failing runs of the regfile mutant show the wrong value in every byte, so each mutant is in all
eight tiles. One mutant that survived before is now caught:

* ``u_regfile.g_entry[95].higher[2]`` stuck at 0, which lets write port 2 win together with
  port 3 on register 95. The ``collisions`` run catches it in round 0, where register 95 reads
  back as all ones instead of port 3's value.

Four survive:

* ``g_lane[0].u_lane.sign_b`` stuck at 0 in the upper bit of the gated pair. It is equivalent
  in the top, proved below (section Gated pair mutant). The new gated adds with both copied signs
  set pass with it.
* ``position[7]`` stuck at 1 in the hop select of the shift amount (``iex_tile_shift``), which
  adds hop 6 of ``w_shamt`` to the amount. That hop carries byte 0's amount into byte 7 only,
  where ``position[7]`` is set anyway. In every other tile it comes from beyond the row end and
  is tied low, so the mutant equals the design in each tile.
* ``position[0] | position[1]`` stuck at 0 in ``upper``. In the netlist that sign-off mutates,
  the stuck term reaches only the operand gate and the add sign taken from the row. The top ties
  the gate of bytes 0 and 1 low, and neither byte selects an add sign, so the mutant equals the
  design in each tile. The ``chain`` run, whose narrow adds use the one-cycle sums of bytes 0 and
  1, passes with it.
* ``g_lane[2].u_lane.gate_rr`` stuck at 0, which turns lane 2's operand gating off. Gating
  changes no result, so only power shows it.

Gated pair mutant
-----------------

Sign-off's tile mutant is ``rtl/iex_tile_lane.sv:320: g_lane[0].u_lane.sign_b stuck at 0 in
'sign_a & sign_b', in the logic of g_lane[0].u_lane.gated_pair``. It turns the pair of a gated
byte from generate and propagate (both copied signs set) into propagate alone. Sign-off's proof
works on the tile alone, with all its inputs free, and there the mutant is not equivalent.
A bench of the tile shows it with ``n_pos`` at 2, lane 0 granted an add with ``n_gate[0]`` set,
and both bits of hop 0 of ``w_gate_sign`` set in its EX1 cycle. One cycle later hop 0 of
``e_look`` reads 2'b01 in place of 2'b11.

In the top that pair only ever meets a carry of one. A gated operation reads both sources from
the operand register, with no bypass, and byte 1 copies the sign from the same value that it
loads there. Both copied signs set therefore means that bit 7 of both of byte 1's addends is one,
so byte 1 generates, and every gated byte above it sees a carry in of one. With that carry a
pair of propagate alone gives the same carry out as generate and propagate.

We proved this on the top with ``python3 tests/cases/proof_gated_pair.py``, which reads the RTL
with ``read_slang`` as sign-off's mutants check does, puts the mutant into every tile and builds
a miter of the top against the mutated top. Yosys's ``sat -tempinduct -prove-asserts
-set-init-zero -maxsteps 8`` then has to show every output and every flop equal, except the lane
0 pair registers that the mutant changes on purpose.

* Clock gates become enables (ENA or SE) on flops of ``clk``, and ``scan_en`` is left free.
* The register files, payload memories, width tags, shifters and the AHB-Lite slave are cut at
  their ports. Their outputs are free inputs shared by both copies, and their inputs are
  compared like the flops. Equal inputs make the real blocks answer alike, so the proof holds for
  the whole top. The cut slave leaves every flop on ``clk``, whatever the ``hclk`` period.
* Tile 7's copy of the mutant drives only ``e_look``, which the top leaves open, so it has no
  load and Yosys removes it. The other seven tiles carry the mutant.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - run
     - verdict
     - what the log says
   * - ``proof_gated_pair.py``
     - equivalent
     - 1,170 flops compared, base case and induction step proven at length 4
       (``Induction step proven: SUCCESS!``), 2,017 s of Yosys on one thread, 2.8 GB
   * - ``proof_gated_pair.py --control``
     - not equivalent
     - the same stuck-at in the ``sign_a & sign_b`` of ``gated_one``, which changes the sum of
       a gated add with both copied signs set, gives ``model found for base case: FAIL!`` at
       length 4, after 19 minutes

The control shows that the miter sees a change in the gated sums. The outputs are not committed.

Known gaps
----------

* Scan is not exercised by the bench; ``make check-scan`` shifts through every chain of the
  netlists instead.
* The grant in a cancel's own cycle is seen once in the whole bench.
* Whether the tiles are actually gated, and when GATE_EN takes effect, cannot be seen at the
  ports; the power run shows it.
* Clock pairs other than the rated one are run by hand only, but for the last parts of
  ``fabric_reset`` at ``hclk`` 4.0, 0.5, 0.7 and 3.3 ns (section Counter handshake).
* The ``power_up`` sweep draws the handshake's power-up state at random, and on the RTL of
  d684182 only 1, 1 and 3 of its 300 rounds at the three periods met the state that stays paused;
  the two fixed cases are what shows that state each time. The rest of the design starts the run
  from the bench's own reset, not from a random state; sign-off's gate-level runs start the
  netlists from random states, but only with the bench's own reset order.
* The tag restart rests on an ordering argument, written in the comments of ``iex_ahb_slave`` and
  ``iex_counters``: the slave changes the tags only once it sees the core domain paused, and the
  core domain reports the restarted tag only after its synchronizer has shown it in two cycles in
  a row while it sees both pause and restarted, so no older tag follows. It is not proven
  formally. In simulation every
  synchronizer resolves in two cycles, so no run shows a stage that resolves a cycle late, which
  the argument allows for. The bound on CORE_READY after a restart (18 ``clk`` and 16 ``hclk``
  cycles) is derived from the same stages and checked by the AHB monitor in every run, not
  proven.

The reserved bits of MODE and STATUS and the register specifiers at or above ``PREG_COUNT`` were
gaps here. The interface specification now settles both (sections AHB-Lite registers and Payload
word) as the RTL behaves, and the ``ahb`` and ``collisions`` runs test them. Both pass. The
counter wrap was a gap too. The ``counter_wrap`` run now tests it from a preset made inside the
design, outside sign-off (section Counter wrap).
