Model checking of replay
========================

We check the replay protocol and the pipeline's bypass and poison tracking with two Murphi
models in ``model/murphi``. ``make model`` runs them through ``model/murphi/run.sh``, which needs
the rumur model checker (Debian package ``rumur``) and stops with a message if it is missing.
Each verifier is compiled with ``-O2 -mcx16``, runs on four threads and fails the run on any
error or after 300 s. The models are not run in CI.

Protocol model
--------------

``replay_protocol.m`` holds the messages between the scheduler and one lane: dispatch write,
grant, result and cancel, with two payload entries, three registers and five operations. The
fixed latency is reduced to "in flight", so a response comes back in grant order in any cycle
after the grant. A dependent is cancelled if its producer was cancelled, if its producer
mispredicted and was granted one cycle earlier, or if it reads a poisoned register. The scheduler
sees a response only in the next cycle. Three registers is the smallest number at which a
dispatch write can meet a cancelled entry.

The model checks that:

* a dispatch write never hits an entry whose operation has not reported a result;
* a grant never names an unwritten entry or one whose operation is in flight;
* every grant executes the payload the scheduler wrote last, including a write in the same cycle;
* every grant gets exactly one result or cancel, and a cancel names the oldest grant;
* from every state, every operation can still complete.

Pipeline model
--------------

``replay_pipeline.m`` steps two lanes through PR, DS, RR, EX1, EX2, EX3 and WB cycle by cycle.
It holds the register file, the poison bits, the width tags, the DS links by distance 1 to 4
(most recent producer, highest lane) and load port 0. Cancels are formed in EX3 from registered
state, and the register file and poison bit are written at the end of EX3. Each value is named
by the write that produced it and carries a flag that says whether it is that writer's correct
result. The one-cycle value of a result of 32 or 64 bits counts as wrong for every opcode.
Operands are compared with the write they must see in grant order. Operations in one cycle do not
see each other, and of two writers in one cycle the higher lane is the later. A load on ``ldwb_``
in cycle t counts as written between the grants of cycles t - 2 and t - 1.

The scheduler grants any operation whose source is ready, and it re-grants cancelled operations
on their own lane. A source is ready one cycle after its producer's grant, from cycle t for a
load in cycle t, and not from the cycle after a cancel until the producer is granted again.
Every prediction is 8 or 16 bits, so a result of 32 or 64 bits is a misprediction. A wide
prediction only delays the dependents, which this already covers. A finished writer that no
operand still waits for is folded into an old value of its width class, so the program length
is unbounded while the number of unfinished operations is bounded.

We run three configurations. The renamed one gives a register a new writer only when its
previous writer and every operation that reads it have reported results, and never lets an
operation write one of its own sources. The two free-order ones drop that rule and keep only
the timing rules above.

.. list-table::
   :header-rows: 1
   :widths: 26 16 10 10 10 12 10 6

   * - run
     - scheduler
     - unfinished operations
     - registers
     - loads
     - states
     - rules fired
     - time (s)
   * - ``replay_protocol``
     - renamed
     - 5 in all
     - 3
     - none
     - 15,674
     - 480,099
     - 13
   * - ``replay_pipeline_renamed``
     - renamed
     - 3
     - 4
     - port 0
     - 5,444,322
     - 7,993,764
     - 97
   * - ``replay_pipeline_free``
     - free order
     - 2
     - 3
     - port 0
     - 2,651,192
     - 4,209,464
     - 29
   * - ``replay_pipeline_free_waw``
     - free order
     - 3
     - 2
     - none
     - 2,251,679
     - 3,577,719
     - 21

The figures are from one run of ``model/murphi/run.sh`` on four threads; times vary with the
machine's load.

Every run checks that:

* no operation reports a result computed from a wrong operand;
* every cancelled operation took a wrong or cancelled value;
* a register is poisoned exactly when it holds a wrong value, and the poison bit equals the
  outcome of the register's last writer;
* a gated operand is read with the width tag of the same write that supplies its value.

The renamed run also checks that no operation is granted more than four times (unfinished
operations plus one), and that whenever the pipeline is empty a cancelled operation can be
granted again. The free-order runs cannot meet these two checks, because an operation that
writes its own source, or two operations that rewrite each other's sources, cancel each other
without end.

What the models found
---------------------

Both findings were missing scheduler obligations, and both are now in the interface
specification (section Replay):

* An operation whose destination is one of its sources can never complete after a cancel: its
  replay reads its own poisoned value and is cancelled again every round.
* A load on ``ldwb_`` in cycle t that writes a register also written by an operation granted in
  cycles t - 4 to t - 2 lands in the register file before that operation's write, and a consumer
  granted in cycle t takes the operation's value. Each of the three cycles fails on its own.

Each rule of the cancel, link, bypass, poison and gating logic was removed once, and every such
change fails one of the checks. One term was never needed: the gating rule's load in cycle
g + 1 only matters together with a consumer granted before its load's cycle, which the scheduler
never does.

Cases for the testbench
-----------------------

Cycle numbers are absolute, and every prediction is 8 or 16 bits.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - case
     - grants and expected outcome
   * - distance 1 misprediction
     - A (r0, result of 32 bits or more) in cycle 0, B reading r0 in cycle 1 on the same lane. A
       reports its result in cycle 7 and B is cancelled in cycle 8.
   * - late bypass
     - A (r2) in cycle 0, B reading r2 in cycle 3. B reads A's result in RR in cycle 6 and
       reports a correct result in cycle 10.
   * - link across a replay
     - A (r2, wide result) in cycle 0 on lane 1, B (r0 from r2) in cycle 1 on lane 0, cancelled
       in cycle 8. B is granted again in cycle 9 and writes r0 at the end of cycle 15. C reading
       r0 is granted in cycle 13 and reports a result in cycle 20, although poison[r0] is still
       set when C is in DS.
   * - stale poison
     - As above with C reading B's destination in cycle 10, one cycle behind B's replay. C
       reports a result in cycle 17.
   * - lane priority
     - A on lane 0 and B on lane 1 both write r1 in cycle 0, C reads r1 in cycle 1. C takes B's
       value, and r1 holds B's value after cycle 6.
   * - gating at distance 5
     - r2 holds a narrow value. B writes r2 with a 32-bit result in cycle 4, and C, an add
       reading r2, is granted in cycle 9. C's operands are not gated and its result uses B's
       full value.
   * - load against a cancelled write
     - B, cancelled through a misprediction of its producer, writes r1 in cycle 7, in the cycle
       in which a load on ``ldwb_`` in cycle 6 writes r1. r1 holds the loaded value with its
       poison bit clear, and a later consumer of r1 reports a result.
   * - double cancel
     - B (r0, wide result) in cycle 7, C (r3 from r0, wide result) in cycle 8, cancelled in
       cycle 15. D reading r3 is granted in cycle 15 and cancelled in cycle 22. C is granted
       again in cycle 22 and D in cycle 23. D is cancelled again in cycle 30, and after its
       grant in cycle 31 it reports a result in cycle 38.
   * - entry reuse
     - An entry granted in cycle g is written again in cycle g + 8 and granted in the same
       cycle. The grant executes the new payload.

What the models leave out
-------------------------

The models leave out lanes 2 and 3, load port 1, more than one load in progress at a time, the
second register source (each operation reads one register and an immediate, and both sources go
through the same logic), payload memories in the pipeline model (the protocol model covers them),
the operations' arithmetic, the misprediction and cancel counters, core reset and
``cluster_ready``, and ``MODE.GATE_EN`` and the opcode condition of gating. The renamed run
covers chains of three unfinished operations, not four, which R2's four-deep chain needs; four
would take about 20 minutes. Termination is checked by the two invariants above, not by rumur's
liveness search, which did not finish at this size.
