Interface of the integer execution cluster
==========================================

The cluster (``iex_cluster``) executes RV64I integer ALU operations on four lanes for one core.
The scheduler writes an operation's payload into the lane's payload memory, grants it later by
its index, and receives the result seven core cycles after the grant, or a cancel that asks it to
grant the operation again. Two load ports write the register file. An AHB-Lite slave on its own
clock holds the mode bits and the replay counters.

Every figure here is in core cycles of ``clk`` unless it names ``hclk``. Cycle 0 of an operation
is the cycle in which its grant is on ``iss_``. A signal "in cycle n" is sampled at the rising
edge of ``clk`` that ends cycle n.

Ports
-----

All buses are packed vectors, lane or port 0 in the low bits. ``PREG_BITS`` is 7 for the 112
registers (``PREG_COUNT``) of this build.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - bits
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous; synchronized inside
   * - ``hclk``
     - in
     - 1
     - fabric clock, 500 MHz, asynchronous to ``clk``; the two clocks may have any ratio. ``hclk``
       may stop at any time: the core domain does not need it, and MODE keeps its value, which
       is undefined until a fabric reset has acted
   * - ``hresetn``
     - in
     - 1
     - fabric reset, active low, asserted and released synchronously to ``hclk``
   * - ``disp_valid``
     - in
     - 4
     - dispatch write of lane n
   * - ``disp_index``
     - in
     - 4 x 6
     - payload entry written
   * - ``disp_payload``
     - in
     - 4 x 64
     - payload word, see below
   * - ``iss_valid``
     - in
     - 4
     - issue grant of lane n
   * - ``iss_index``
     - in
     - 4 x 6
     - payload entry granted
   * - ``ldwb_valid``
     - in
     - 2
     - load writeback port n writes a register
   * - ``ldwb_dest``
     - in
     - 2 x 7
     - register written
   * - ``ldwb_data``
     - in
     - 2 x 64
     - value written
   * - ``res_valid``
     - out
     - 4
     - lane n reports a result
   * - ``res_data``
     - out
     - 4 x 64
     - the result
   * - ``res_dest``
     - out
     - 4 x 7
     - its destination register
   * - ``res_width``
     - out
     - 4 x 2
     - its width class (0: 8, 1: 16, 2: 32, 3: 64 bits)
   * - ``cancel_valid``
     - out
     - 4
     - lane n cancels its operation
   * - ``cancel_index``
     - out
     - 4 x 6
     - payload entry of the cancelled operation
   * - ``cluster_ready``
     - out
     - 1
     - the core domain takes transfers
   * - ``ahb_hsel``, ``ahb_haddr`` (12), ``ahb_htrans`` (2), ``ahb_hwrite``, ``ahb_hsize`` (3), ``ahb_hwdata`` (32), ``ahb_hready``
     - in
     -
     - AHB-Lite slave inputs on ``hclk``
   * - ``ahb_hrdata`` (32), ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - AHB-Lite slave outputs on ``hclk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     - chains 0 to 3 run through the tiles, 4 through the top's ``clk`` registers, 5 through its ``hclk`` registers

Every output is driven from a register, except ``res_valid`` and ``cancel_valid``, which are
their registers ANDed with ``cluster_ready``. That gate makes both low in the first cycle of a
core reset, while the result registers still hold the last cycle's values. ``scan_en`` is low in
functional mode.

Payload word
------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - 4:0
     - opcode
     - see the operation table
   * - 5
     - imm_sel
     - source 2 is the immediate, not register rs2
   * - 7:6
     - pred_width
     - predicted width class of the result
   * - 15:8
     - rd
     - destination register; bits above ``PREG_BITS`` are ignored
   * - 23:16
     - rs1
     - source register 1; bits above ``PREG_BITS`` are ignored
   * - 31:24
     - rs2
     - source register 2; bits above ``PREG_BITS`` are ignored
   * - 63:32
     - imm
     - immediate, sign-extended to 64 bits

A specifier of ``PREG_BITS`` bits can name registers that the file does not hold, those at or
above ``PREG_COUNT``. Such a specifier names no register.

* An operation whose rd is beyond the file reports its result or cancel in cycle g + 7 like any
  other, with that rd on ``res_dest``. It writes no register, width tag or poison bit.
* A load whose ``ldwb_dest`` is beyond the file writes nothing.
* A source beyond the file has an undefined value and no poison bit, so the value and width
  class of the result are undefined. The source still takes part in links. It is linked to an
  operation granted one to four cycles earlier that names it as rd, and the operation is
  cancelled as the replay rules say.

Operations
----------

A is the value of rs1, B the value of rs2 or the sign-extended immediate. Arithmetic wraps.
``sext32(x)`` is bit 31 of x copied into bits 63:32. Shift amounts are B[5:0], or B[4:0] for the
32-bit forms.

.. list-table::
   :header-rows: 1
   :widths: 10 10 50 30

   * - code
     - name
     - result
     - lanes
   * - 0
     - ADD
     - A + B
     - 0-3
   * - 1
     - SUB
     - A - B
     - 0-3
   * - 2
     - AND
     - A & B
     - 0-3
   * - 3
     - OR
     - A | B
     - 0-3
   * - 4
     - XOR
     - A ^ B
     - 0-3
   * - 5
     - SLT
     - 1 if A < B as signed numbers, else 0
     - 0-3
   * - 6
     - SLTU
     - 1 if A < B as unsigned numbers, else 0
     - 0-3
   * - 7
     - ADDW
     - sext32(A + B)
     - 0-3
   * - 8
     - SUBW
     - sext32(A - B)
     - 0-3
   * - 9
     - SLL
     - A << B[5:0]
     - 0-1
   * - 10
     - SRL
     - A >> B[5:0], zeros shifted in
     - 0-1
   * - 11
     - SRA
     - A >> B[5:0], bit 63 shifted in
     - 0-1
   * - 12
     - SLLW
     - sext32(A[31:0] << B[4:0])
     - 0-1
   * - 13
     - SRLW
     - sext32(A[31:0] >> B[4:0]), zeros shifted in
     - 0-1
   * - 14
     - SRAW
     - sext32(A[31:0] >> B[4:0]), bit 31 shifted in
     - 0-1

Opcodes 15 to 31, and shift opcodes on lanes 2 and 3, give a result of zero. Such an operation
still reports a result, writes the register and follows every rule below.

The width class of a value is the smallest of 8, 16, 32 and 64 bits that holds it by sign
extension: class 8 if bits 63:7 are all equal, else 16 if bits 63:15 are all equal, else 32 if
bits 63:31 are all equal, else 64.

Normal operation
----------------

Dispatch write
   ``disp_valid`` with ``disp_index`` and ``disp_payload`` in cycle c writes the lane's payload
   entry. A grant of that entry in cycle c or later reads the new word. A grant in cycle c - 1
   or earlier reads the old word. A grant and a dispatch write of the same entry in the same
   cycle are therefore allowed, and the grant executes the new payload.

Issue grant
   ``iss_valid`` with ``iss_index`` in cycle g starts the operation held in that entry. Every lane
   takes one grant in every cycle, so the cluster sustains four operations a cycle. Grants are
   never refused.

Result
   In cycle g + 7 the lane drives exactly one of ``res_valid`` and ``cancel_valid`` for the grant
   of cycle g. The latency is always 7 cycles. With ``res_valid``, ``res_data`` is the 64-bit
   result, ``res_dest`` the destination register and ``res_width`` the width class of the result.
   With ``cancel_valid``, ``cancel_index`` is the entry that was granted, and the other result
   outputs of the lane are don't-care.

Operand timing
   An operation reads its sources from the register file as it stands after every older
   operation has written it. The scheduler may grant a dependent operation:

   * one cycle after its producer's grant, if the producer's ``pred_width`` is 8 or 16 bits;
   * two or more cycles after its producer's grant, whatever the prediction.

   An operation granted in cycle g writes its destination so that a dependent granted in cycle
   g + 1 (narrow prediction) or g + 2 and later sees the value. A dependent granted one cycle
   after a producer whose prediction is 32 or 64 bits is a scheduler fault: the cluster treats it
   as below, as a narrow link.

Load writeback
   ``ldwb_valid`` with ``ldwb_dest`` and ``ldwb_data`` in cycle t writes the register. An
   operation granted in cycle t - 1 or later reads the loaded value, and one granted earlier
   reads the old value. Loads are not bypassed. The scheduler grants a load's consumer no
   earlier than cycle t.

Replay
------

The one-cycle value that a narrow link forwards is exact only if the producer's result fits in
16 bits. The cluster checks every result in cycle g + 6 and cancels the dependents that took an
inexact or cancelled value.

* A **misprediction** is an operation whose ``pred_width`` is 8 or 16 bits and whose result has
  a width class of 32 or 64 bits. This holds for every opcode, even where the early value
  happened to be exact. A 16-bit result predicted as 8 bits is not a misprediction.
* An operation is **linked** to a source's producer if that producer was granted one to four
  cycles earlier (distance d = 1 to 4). Where several such producers write the register, the
  link is to the most recent one, and among producers granted in the same cycle, to the
  highest lane.
* An operation is **cancelled** if any of its sources:

  * is linked at distance 1 to a producer whose result has a width class of 32 or 64 bits;
  * is linked at distance 1 to 4 to a producer that was cancelled;
  * has no link and reads a register whose poison bit is set in cycle g + 2.

  Immediate sources take part in none of these.
* A cancelled operation still writes its destination register and its width tag, and sets the
  register's poison bit. A result that is not cancelled clears it, and so does a load.
* A cancelled operation reports ``cancel_valid`` and ``cancel_index`` in cycle g + 7, and no
  result. Its own entry must then be granted again. The scheduler treats its destination as not
  ready from cycle g + 8. Dependents granted up to cycle g + 7 are cancelled by the cluster.
* A mispredicted operation itself is not cancelled: it reports its full result with its true
  width class. Only its dependents at distance 1 are cancelled.
* A payload entry must not be rewritten until the cycle after its operation reports a result
  (cycle g + 8). A cancelled entry is granted again, and the grant rereads the same word.

The replay rules rely on renaming. The scheduler must never give an operation a destination
that is one of its own source registers, and a register must not get a new writer (an operation
or a load) while its previous writer, or an operation that reads it, has not reported its result
or cancel. Without the first rule a cancelled operation reads its own poisoned value on every
replay. Without the second a load in cycle t can land before the register-file write of an
operation granted in cycles t - 4 to t - 2, and a consumer then takes the wrong writer's value.

The poison bit makes the rule transitive: a dependent of a cancelled operation is cancelled
whether it took the value through the bypass or through the register file.

Collisions
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests that meet
     - outcome
   * - dispatch write and grant of one entry in one cycle
     - the grant executes the new payload
   * - two dispatch writes or two grants in one cycle
     - cannot happen: each lane has one port of each and its own memory
   * - two writes to one register in one cycle
     - the higher-numbered write port wins: ports 0 to 3 are the results of lanes 0 to 3, ports 4
       and 5 are load ports 0 and 1. The register's value, width tag and poison bit all follow
       the winning port.
   * - a result written to a register in the cycle in which an operation reads it
     - the read returns the new value (late bypass); with several lanes writing, the highest lane's
   * - a load written to a register in the cycle in which an operation reads it
     - the read returns the old value; this only happens when the scheduler grants a consumer
       before the load's cycle on ``ldwb_``
   * - a cancel and a new grant of the cancelled entry
     - the grant is taken in any cycle after the cancel; a grant of the entry in the cancel's own
       cycle is a scheduler fault, and executes the payload as it stands

Register file and width tags
----------------------------

A result is written into the register file in cycle g + 6, and its width tag and poison bit in
cycles g + 7 and g + 6. A load on ``ldwb_`` in cycle t is written in cycle t + 1, with its poison
bit, and its width tag in cycle t + 2. The register file and the payload memories are not reset.
After a core reset every width tag reads 64 bits and no poison bit is set.

Width tags select operand gating. When neither source of an operation has a producer granted one
to five cycles earlier, nor a load on ``ldwb_`` in cycles g and g + 1,
neither is poisoned, both are 16 bits or narrower (by tag, or for an immediate by its own value),
the operation is an add, subtract or logic operation, and ``MODE.GATE_EN`` is set, tiles 2 to 7
do not clock that lane's operand registers. Gating changes no result.

Core reset and ``cluster_ready``
--------------------------------

``rst_n`` passes through a two-stage synchronizer. ``cluster_ready`` is low while the
synchronized reset is active and rises in the first cycle in which the core domain takes
transfers; it is the synchronizer's last stage. While ``cluster_ready`` is low:

* grants, dispatch writes and load writebacks are ignored;
* ``res_valid`` and ``cancel_valid`` are low.

A core reset discards every operation in flight: none of them reports a result or a cancel, and
their register writes may or may not have happened. A load taken while ``cluster_ready`` is high
is written, even if a core reset follows. It clears the replay counters, sets every
width tag to 64 bits and clears every poison bit. The payload memories and the register file
keep their contents. ``rst_n`` must stay low for at least three ``clk`` cycles, and ``clk`` runs
throughout. A grant, dispatch write or load in the first cycle with ``cluster_ready`` high is
taken.

The fabric reset does not touch the core domain: operations go on, and the counters keep
counting.

AHB-Lite registers
------------------

The slave decodes ``ahb_haddr[11:0]`` and supports 32-bit accesses only. It samples an address
phase when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high. Every address not in the
table reads zero and ignores writes, with OKAY.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - offset
     - register
     - access
     - contents
   * - 0x000
     - MODE
     - RW
     - bit 0 GATE_EN, operand gating on (reset 1); bit 1 COUNT_EN, counters run (reset 1)
   * - 0x004
     - STATUS
     - RO
     - bit 0 CORE_READY, the core domain is out of reset and takes counter accesses, as seen on
       ``hclk``
   * - 0x010 + 4n
     - MISPREDICT[n]
     - RC
     - mispredictions reported on lane n (n = 0 to 3)
   * - 0x020 + 4n
     - CANCEL[n]
     - RC
     - cancels on lane n (n = 0 to 3)
   * - 0x030
     - RESULTS
     - RC
     - results reported on all lanes

Bits of MODE and STATUS that the table does not name are reserved. They read as zero and ignore
writes, and a MODE read right behind a MODE write returns zeros there too.

Counters are 32 bits wide and wrap to zero after 0xFFFF_FFFF. A cycle that adds several results
across the wrap leaves the sum modulo 2^32. RC: a read returns the value, a write clears the
counter to zero whatever the data. A misprediction is counted in the cycle of its result. A cycle with k
results adds k to RESULTS. Counters count only while COUNT_EN is set, as seen on ``clk``.

MODE, STATUS and unmapped addresses answer with no wait state. A counter access waits while its
request crosses to ``clk`` and the answer returns, about three ``hclk`` and four ``clk`` cycles.
Each request carries a tag, and an access ends only on the answer to its own tag. The core domain
takes a request in the ``clk`` cycle after it sees it, unless the core reset is active then. After
a core reset it answers the first request that it sees without taking it, and CORE_READY rises
after that. The value returned is the counter's value in the ``clk`` cycle in which the request
is taken. A clear takes effect in that cycle, and a count made in the same cycle is lost.

CORE_READY falls at most one ``clk`` and three ``hclk`` cycles after ``cluster_ready`` falls.
While it reads 0, the slave sends requests that select no counter, so that a first request
reaches the core domain soon after its reset even with the bus idle. CORE_READY rises at most 8
``clk`` and 8 ``hclk`` cycles after ``cluster_ready`` rises, if ``hresetn`` is high throughout,
and it stays 0 while ``hclk`` is stopped. A fabric reset while CORE_READY reads 0 restarts the
request tags (see the end of this section), which holds CORE_READY at 0 until at most 18 ``clk``
and 16 ``hclk`` cycles after ``hresetn`` rises, or 8 ``clk`` and 8 ``hclk`` cycles after
``cluster_ready`` rises, whichever is later.

ERROR, with the usual two-cycle response, answers:

* an access whose ``ahb_hsize`` is not 2 (32 bits);
* a counter access while STATUS.CORE_READY is 0;
* a counter access that a core reset meets before the core domain takes it. Such an access is
  waiting when STATUS.CORE_READY falls, and it ends without waiting for the core reset to end. One
  that the core domain took ends with OKAY and the value it took, unless ``cluster_ready`` falls
  within two ``hclk`` cycles of the end of the ``clk`` cycle in which it was taken; then it may
  end with ERROR.

An access answered with ERROR has no effect.

A write to MODE takes effect on ``clk`` two or three ``clk`` cycles after the ``hclk`` edge that
ends its data phase, one bit at a time. Results reported in the cycles that end at the first two
``clk`` edges after that ``hclk`` edge follow the old COUNT_EN, and those from the fourth edge on
follow the new one.

While ``hresetn`` is low the slave drives ``ahb_hreadyout`` high, ``ahb_hresp`` low and
``ahb_hrdata`` zero, and takes no transfer. MODE returns to its reset value. The slave leaves
reset on the same ``hclk`` edge as the fabric, so a transfer in the first cycle after ``hresetn``
rises is taken. A counter access that was in flight is dropped on the ``hclk`` side; the core
domain still answers its request, and a clear in it may or may not take effect. The next counter
access sends its request once that answer is seen, so an old value is never returned.

If CORE_READY reads 0 when the fabric reset acts, the slave restarts the request tags instead.
It first has the core domain pause, so that the core domain takes no request while the tag
changes, and it ends the pause only once every answer sent before the restart has arrived. Until
the core domain is seen out of the pause, CORE_READY reads 0 and counter accesses end with ERROR.
``clk`` must run for the restart to end. A fabric reset during a restart starts it again.

After power-up both resets must act, in either order, each of any length that section Ports and
section Core reset and ``cluster_ready`` allow. Until then the slave's state is unknown, and
CORE_READY may read 0 at a fabric reset even while the core domain is up. Whatever state the
cluster powered up in, the rules and bounds of this section hold once both resets have acted:
with ``cluster_ready`` high, CORE_READY reads 1 within the bounds above, and counter accesses
end with OKAY and return the counts made since the core reset.

Scan
----

With ``scan_en`` high every register of the cluster shifts on its chain, and every clock gate is
open. Chains 0 to 3 enter at tile 0 and leave at tile 7, chain 4 holds the top's ``clk``
registers and chain 5 its ``hclk`` registers. Scan shift runs at 100 MHz on both clocks. Chains
are stitched in the layout, so their lengths and order are those of the placed netlist.

Tile row crossings
------------------

The eight tiles are one master (``iex_tile``), and its position in the row comes from the strap
``n_pos`` (0 for byte 0, west, to 7). Tile k's ``e_`` port of every crossing connects to tile
k+1's ``w_`` port of the same name, so the top's row is a plain loop. Widths are per tile port,
lanes first, then hops, then bits.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 14 54

   * - crossing
     - stage
     - way
     - bits
     - contents
   * - ``add_carry``
     - EX1
     - east
     - 4
     - carry out of byte 0's narrow add, taken by byte 1 only
   * - ``add_sign``
     - EX1
     - east
     - 4 x 6
     - bit 15 of the narrow sum, from byte 1
   * - ``gate_sign``
     - EX1
     - east
     - 4 x 6 x 2
     - bit 15 of each operand, from byte 1
   * - ``shamt``
     - EX1
     - east
     - 2 x 7 x 6
     - shift amount B[5:0], from byte 0
   * - ``shift_lo``
     - EX1
     - east
     - 2 x 7 x 8
     - shift operand bytes of the lower tiles
   * - ``cmp``
     - EX1
     - west
     - 4 x 7 x 2
     - compare generate and propagate of the higher bytes
   * - ``shift_hi``
     - EX1
     - west
     - 2 x 7 x 8
     - shift operand bytes of the higher tiles
   * - ``look``
     - EX2
     - east
     - 4 x 7 x 2
     - lookahead generate and propagate of the lower bytes
   * - ``word_sign``
     - EX2
     - east
     - 4 x 4
     - bit 31 of the 32-bit sum, from byte 3
   * - ``scan``
     - shift
     - east
     - 4
     - scan chains 0 to 3

Every crossing except ``add_carry`` and ``scan`` is a bus of hops, nearest first. A tile drives
its own value on hop 0 of its outgoing bus and passes incoming hop h on as outgoing hop h + 1
with no logic, and the last hop is dropped. Hop h of ``w_x`` in tile k therefore holds the value
of byte k - 1 - h, and hop h of ``e_cmp`` or ``e_shift_hi`` that of byte k + 1 + h. A bus that
starts in one byte has as many hops as that byte needs to reach byte 7 (6 from byte 1, 7 from
byte 0, 4 from byte 3), and each tile above the starting byte takes hop k - 1 - s, where s is
the starting byte, selected by its decoded position. Only byte 1 drives the two signs, and the
other bytes send zero there. Every byte drives its own shift amount and its own bit 31 on hop 0,
and only those of bytes 0 and 3 are ever selected.

At the ends of the row the top ties tile 0's west inputs and tile 7's east inputs low, except
the lookahead pairs that tile 0 is given, which are generate 0 and propagate 1. The carry goes
from byte 0 to byte 1 only, and the top ties ``w_add_carry`` of tiles 2 to 7 low.
