power_width_mix: the operand gating's saving on the workload and on a published width mix
=========================================================================================

We measured what the tile's operand gating saves on two operand width mixes. The first is the
mix of the existing ``workload`` run. The second follows the distribution of integer additions
by operand width given in section I and Fig. 1(e) of "Width-Aware Fine-Grained Dynamic Supply
Gating: A Design Methodology for Low-Power Datapath and Memory". All power runs measure the
routed tile of tile_route_l (``build/iex_tile``, ``6_final.odb``) with signoff 1.6d. The gating
and the RTL are unchanged.

Bench options
-------------

Two options of the ``workload`` run were added (``tb/iex_tb.sv``, with the scheduler's part in
``tb/iex_tb_pkg.svh``), and the run now prints the width mix it granted (``workload widths``).
Without the options the run drives exactly the stimulus it drove before, and so do the other
runs of the bench. We checked this with a hash of the cluster's dispatch, grant, load and reset
inputs in every run but ``counters``, which does not use the scheduler.

- ``+width_mix=paper`` draws the operand widths of opcodes 0 to 8 (add, subtract, logic,
  compares and the 32-bit forms) from the paper's shares. Each operation draws one of three
  bins. Both operands lie within 16 bits in 36% of draws, both within 32 bits but not both
  within 16 in 57% (the paper's 93% less 36%), and at least one is wider in 7%. The scheduler
  then picks ready source registers and an immediate whose widths fall in that bin. When no
  ready register fits, it takes any ready register, as before. Shifts keep the existing
  generator.
- ``+gating_on`` writes MODE with GATE_EN set before the traffic, as ``+gating_off`` writes it
  clear. The write delays the traffic by 11 cycles, so the two runs now start in the same cycle.

"Fits in 16 bits" here is the design's width class, a value that is the sign extension of its
low 16 bits. The paper counts an operand as narrow when its upper bits are zero. The two agree
on non-negative values only.

Width mixes
-----------

Counted by the bench over every first grant of the run, 8,424 operations in all, seed 1.
"Gateable" are the opcodes for which the RTL can gate (add, subtract, and, or, xor and the
32-bit add and subtract).

.. list-table::
   :header-rows: 1

   * - workload
     - operations
     - both within 16 bits
     - both within 32 bits, not 16
     - wider
   * - existing, ADD
     - 1,944
     - 1,165 (59.9%)
     - 602 (31.0%)
     - 177 (9.1%)
   * - existing, gateable
     - 6,294
     - 3,767 (59.9%)
     - 1,967 (31.3%)
     - 560 (8.9%)
   * - ``+width_mix=paper``, ADD
     - 2,020
     - 740 (36.6%)
     - 1,137 (56.3%)
     - 143 (7.1%)
   * - ``+width_mix=paper``, gateable
     - 6,305
     - 2,239 (35.5%)
     - 3,628 (57.5%)
     - 438 (6.9%)
   * - paper, integer additions
     -
     - 36%
     - 57%
     - 7%

The existing workload is narrower than the paper's mix.

Operand widths alone do not decide the gating. The RTL gates only when both sources come from
the register file, with no bypass and no load in flight to them. A probe on ``ds_gate`` in an
RTL simulation of ours (Verilator, outside sign-off) counted the gated operations.

.. list-table::
   :header-rows: 1

   * - workload
     - gated operations
     - of all 8,424
     - of the gateable pairs within 16 bits
   * - existing
     - 720
     - 8.5%
     - 19.1%
   * - ``+width_mix=paper``
     - 599
     - 7.1%
     - 26.8%

Power and energy
----------------

Each run is ``signoff run signoff/iex_tile.toml -D build=build --only power -D
workload="<plusargs>"`` with the output folder named in the table. Power and energy are the
figures ``power_mw`` and ``workload_energy_nj`` of each report.json, at TT, over the whole run.

.. list-table::
   :header-rows: 1

   * - run
     - plusargs
     - duration (ns)
     - power (mW)
     - energy (nJ)
   * - tile_route_l (``build/signoff/iex_tile``)
     - ``test=workload``
     - 2,386.1
     - 10.282
     - 24.534
   * - tile_route_l gating off (``build/signoff/tile_gating_off``)
     - ``test=workload +gating_off``
     - 2,398.3
     - 10.264
     - 24.616
   * - base_on_aligned
     - ``test=workload +gating_on``
     - 2,398.3
     - 10.240
     - 24.558
   * - mix_on
     - ``test=workload +width_mix=paper``
     - 2,386.1
     - 10.379
     - 24.766
   * - mix_on_aligned
     - ``test=workload +width_mix=paper +gating_on``
     - 2,398.3
     - 10.337
     - 24.790
   * - mix_off
     - ``test=workload +width_mix=paper +gating_off``
     - 2,398.3
     - 10.349
     - 24.819

.. list-table:: Energy saved by the gating
   :header-rows: 1

   * - workload
     - gating on
     - gating off
     - saving
   * - existing, as recorded in tile_route_l
     - tile_route_l
     - tile_route_l gating off
     - 0.33%
   * - existing, same start
     - base_on_aligned
     - tile_route_l gating off
     - 0.24%
   * - paper mix, as asked
     - mix_on
     - mix_off
     - 0.21%
   * - paper mix, same start
     - mix_on_aligned
     - mix_off
     - 0.12%

The ``+gating_off`` run is 11 cycles (12.2 ns) longer than the plain run, because of its MODE
write. Those idle cycles cost about 0.024 nJ, about 2 mW, in both workloads. That is 29% of the
saving recorded for tile_route_l and 45% of the saving of mix_on against mix_off, so comparisons
of unequal runs overstate the saving. We take the same-start rows as the measurement. There the
two runs get the same cluster inputs cycle for cycle (the hash above matches), and the power
saving equals the energy saving, 0.24% and 0.12%.

The paper's mix saves about half of what the existing workload saves. It has fewer additions
with both operands within 16 bits (36% against 60%), and the tile gates only at 16 bits, so 32-bit
operands gain nothing. With gating on it also takes 0.9% more energy than the existing workload
(mix_on_aligned against base_on_aligned).

Cost of the gating in the tile
------------------------------

We read the final netlist of tile_route_l (``build/iex_tile/6_final.v``) and took cell areas
from the LEF sizes of the kit (the Liberty areas of the same cells are equal). Cells were found
from the RTL's names, as follows.

- Clock gates: the four instances ``g_lane[*].u_lane.u_operand_gate.u_icg``.
- Gating flops: ``g_lane[*].u_lane.gate_rr_reg`` and ``gated_ex1_reg``, and the eight
  ``e_gate_sign[*]_reg``, which are the RTL's ``sign_ex1``, the copied signs that byte 1 sends
  east.
- Cells that drive only gating flops or clock-gate enables, traced back from their inputs.
- Gating logic: every cell reached forward from the gating flops and from the ports
  ``n_gate`` and ``w_gate_sign`` whose inputs are all gating nets, the position strap or the
  EX1 control word. These are the hop buffers of the sign bus, hold buffers, the position
  select of the copied sign and the enable inverters of the clock gates.
- Isolation and selects: the first cell where a gating net meets any other net. These are the
  selects between gated and adder sums, the ORs of the copied sign into the logic unit's
  operands and the clears of the EX1 bypass selects. Each is counted whole, although some also
  do datapath work.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - area (um2)
   * - clock gates (ICGx1)
     - 4
     - 1.050
   * - gating flops (SDFHx1)
     - 16
     - 5.832
   * - cells feeding only gating flops
     - 8
     - 0.700
   * - gating logic, buffers
     - 133
     - 14.565
   * - gating logic, other cells
     - 37
     - 3.980
   * - isolation and selects
     - 158
     - 14.288
   * - total
     - 356
     - 40.416

The gating costs 356 of the tile's 25,944 cells and 40.4 um2, 1.3% of the 3,024.8 um2 of all
cells in the netlist. More than a third of that area is buffers on gating nets, the hop buffers
of the copied-sign bus and hold buffers.

What was not measured
---------------------

- One seed (1) and the TT corner only. We made no repeat runs, so the run-to-run spread of the
  power figure is unknown. The savings are a few tenths of a percent and should be read with that
  in mind.
- Glitch power. Sign-off's activity comes from a run without cell delays.
- The operand gating of the other tiles. Sign-off measures ``u_tile3`` (byte 3) only.
- The gating's share of the cluster. The gating decision in ``iex_issue`` and the width tags are
  outside the tile and not counted above.
- The clock buffers of the four gated clocks, and the tile's area without gating, since we built
  no ungated tile.
- The power of the gating cells themselves.
- The paper's own definition of narrow operands (upper bits zero), and its shares for
  multiplication.
