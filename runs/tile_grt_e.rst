tile_grt_e: feedthrough branches and measured crossing budgets, to global route
==============================================================================

Flow: ``make tile-grt TILE_ROUTE_WNS_FLOOR=-1000 NUM_THREADS=4 BACKEND_THREADS=4``, 4 threads.
The baseline is the RTL and flow of tile_place_d (commit c94580f) run the same way in a copy of
the tree. Four variants followed, each on top of the one before:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - variant
     - change
   * - A
     - feedthrough branch buffers after ``buffer_ports``; byte 7's compare flips registered on
       their own; tile 1's sign selected by the carry between two candidates. Old budgets. Run
       to the clock tree.
   * - B
     - budgets of ``flow/sdc/iex_tile.func.sdc`` and ``signoff/iex_tile.toml`` derived from the
       crossings measured in A (doc/plan.rst, section Budgets). Run to global route.
   * - C
     - single-drive gates on crossing paths swapped for their double-drive twins. Run to global
       route.
   * - D
     - the nets of the crossing paths kept from repair (``set_dont_touch``). Run to global
       route.

Hold padding on the feedthroughs. ``repair_timing -hold`` pads the first driver along a failing
path that has failing loads. Where the input buffer, or a gate behind it, fed both the crossing
and the tile's own registers, that driver sat on the crossing, so every passing tile carried
the padding of its registers (``gate_sign`` 184 ps a pitch after the baseline's tree). The
place stage now moves every load that is not on a crossing's way to its output pin behind a
BUFx2 of its own (352 to 357 per tile), and the stage reports count the hold buffers that are
left on port-to-port paths. Repair now pads the branches, and the tile needs about 450 fewer
hold buffers. In C a hold buffer was still left on ``gate_sign``, because synthesis
shares the OR's inverter with the tile's own logic and repair padded the inverter's input. D
keeps repair off every net of the crossing paths, and no hold buffer is left on them.

::

   baseline, tree  feedthrough: w_gate_sign to e_gate_sign, 8 paths, worst 183.7 ps
                   feedthrough: 6 hold buffers on port-to-port paths
   C, tree         feedthrough: w_gate_sign to e_gate_sign, 8 paths, worst 138.9 ps
                   feedthrough: 1 hold buffers on port-to-port paths
   D, tree         feedthrough: w_gate_sign to e_gate_sign, 8 paths, worst 113.5 ps
                   feedthrough: 0 hold buffers on port-to-port paths

Hold at FF. Every FF hold miss beyond -8 ps is a one-cycle result register in tiles 2 to 7 fed
by ``w_add_sign`` through the input buffer and four gates (32 of the 53 failing endpoints of the
baseline, worst -53.8 ps). The path needs about 50 ps more at FF. Repair leaves it because
``-setup_margin 0`` lets no padding through that the same pins cannot afford at SS, and
``add_sign`` arrives late (840 ps in the old budgets, 940 ps in the new). The remaining FF misses
are DS controls and scan inputs, all above -8 ps. The miss stays in every variant and goes
only with an earlier ``add_sign`` arrival (doc/plan.rst, section Budgets).

::

   -80.0   48.0 v input external delay            (C, FF)
   10.1    60.5 v input6295/Y (BUFx6f_ASAP7_75t_SL)
   13.9    74.4 v feedthrough_branch_26911/Y (BUFx2_ASAP7_75t_SL)
   ...    107.7 v early_results[19]_reg/D          required 159.6, slack -52.0

The hold padding of the north inputs costs setup as well. The DS controls (750 ps budget) reach
their first register through up to nine RVT hold buffers, which take about 40 ps each at SS, so
``n_rr_sel`` to ``rr_sel_rr`` misses setup by 124 ps after the tree in B and C (80 ps in the
baseline). The reference register that sign-off's ``at_mean_arrival`` picks sits 16 ps after
the mean at SS and 5 ps before it at FF (B), which narrows the window from both sides.

Own paths of the tile. The signed compare's flip came from ``ctl_ex1[7]_reg``, an SDFHx1 whose
output slew was 179 ps for its fanout across the byte (114 ps clock to output). With the flips
registered apart, ``e_add_carry`` and ``w_cmp`` leave from the bypass instead, about 55 ps
earlier after the tree. Tile 1's carry-to-sign path fell from 191 ps to 141 ps with the carry
selecting between the two precomputed signs. The OR crossings stay at 110 to 140 ps a pitch. Synthesis maps the OR
as an inverter that the tile's own logic shares and a NAND2, and the NAND2 needs a repeater to
reach the output buffer. Double drive saved 0 to 17 ps of that. The two repair buffers between
the inverter and the NAND2 of ``shamt`` come from the timing-driven global placement, before the
port buffers and the branches exist, so D leaves them in place.

::

   w_shamt[5]        720.0          port (0.0, 6.3)         (B, placement)
   input6372/Y       745.2   19.4   BUFx6f_ASAP7_75t_SL
   _40118_/Y         760.0   10.9   INVx1_ASAP7_75t_SL (21.9, 9.2)
   place5688/Y       778.8   18.7   BUFx3_ASAP7_75t_SL
   place5687/Y       797.4   18.6   BUFx2_ASAP7_75t_SL
   _42427_/Y         832.0   34.5   NAND2x1_ASAP7_75t_SL
   place1532/Y       857.3   22.0   BUFx6f_ASAP7_75t_SL (47.4, 6.5)
   output6576/Y      875.2   17.8   BUFx6f_ASAP7_75t_SL

Budgets. The crossings measured in A give the new budgets and the margin of each chain, in
doc/plan.rst, section Budgets. At 60 ps a pitch, ``add_carry``, ``gate_sign``, ``shift_hi`` and
``look`` fit. ``add_sign`` (-32 ps), ``shamt`` (-85 ps), ``shift_lo`` (-57 ps), ``cmp`` (-23 ps)
and ``word_sign`` (-111 ps) do not, and each has its RTL change named there. The WNS of B to D
is against the new budgets and does not compare directly with the baseline's.

.. list-table::
   :header-rows: 1

   * - figure
     - baseline
     - A
     - B
     - C
     - D
   * - stage
     - global route
     - clock tree
     - global route
     - global route
     - global route
   * - SS setup WNS
     - -161.1 ps
     - -149.7 ps
     - -131.3 ps
     - -135.1 ps
     - -136.0 ps
   * - SS setup TNS
     - -23.4 ns
     - -25.1 ns
     - -21.2 ns
     - -20.7 ns
     - -20.9 ns
   * - hold SS / FF
     - -19.6 / -52.7 ps
     - -14.0 / -47.5 ps
     - -30.3 / -52.0 ps
     - -30.3 / -51.9 ps
     - -30.3 / -51.9 ps
   * - utilization
     - 56.5%
     - 56.8%
     - 56.8%
     - 56.8%
     - 56.9%
   * - cells
     - 27,538
     - 28,285
     - 28,272
     - 28,269
     - 28,282
   * - SLVT share
     - 10.3%
     - 8.3%
     - 10.2%
     - 10.2%
     - 10.2%
   * - hold buffers
     - 2,766
     - 2,290
     - 2,283
     - 2,301
     - 2,941
   * - hold buffers on crossings
     - 6 (at the tree)
     - 2
     - 1
     - 1
     - 0
   * - worst path
     - ``w_gate_sign`` to ``e_gate_sign``
     - ``w_look`` to ``e_word_sign``
     - ``n_imm`` to ``imm_rr``
     - ``n_ex_sel`` to ``ex_sel_rr``
     - ``n_rr_sel`` to ``rr_sel_rr``

Hold buffers are as the tool reports them inserted. D reports 640 more than C at the tree for
a cell count within 13 of C's, which was not traced.

Feedthrough delay, worst of each crossing at SS:

.. list-table::
   :header-rows: 1

   * - crossing
     - baseline, global route
     - A, clock tree
     - B, global route
     - C, global route
     - D, global route
   * - ``add_sign``
     - 119.3 ps
     - 119.2 ps
     - 120.1 ps
     - 119.1 ps
     - 119.8 ps
   * - ``gate_sign``
     - 191.3 ps
     - 154.1 ps
     - 155.0 ps
     - 144.0 ps
     - 118.4 ps
   * - ``shamt``
     - 142.9 ps
     - 132.0 ps
     - 163.0 ps
     - 145.5 ps
     - 145.5 ps
   * - ``word_sign``
     - 123.5 ps
     - 115.4 ps
     - 113.1 ps
     - 113.9 ps
     - 113.9 ps
   * - plain crossings
     - 64.2 to 72.6 ps
     - 58.4 to 59.3 ps
     - 61.6 to 65.1 ps
     - 61.6 to 65.1 ps
     - 61.6 to 65.1 ps

Flat row. We synthesized the top from the current RTL (``make cluster-synth``) and timed the row
in an sta session of our own, with ``checks/flat_sta.tcl`` minus the top's parasitics: eight
copies of C's tile after its tree with placement-estimated SPEF (``checks/placed_views.tcl``),
the top's netlist from synthesis and its functional constraints. The top has no placement and
no tree yet, so its clock reaches every tile's ``clk`` pin ideally, read without the port
driver. The tiles differ only by their own trees, and the 40 ps skew target between tiles is
not in these figures.

::

   SS  tile-to-tile setup -396.3 ps, hold 228.1 ps over 16 pairs of tiles
   FF  tile-to-tile setup  224.0 ps, hold 118.4 ps over 17 pairs of tiles

   setup SS  u_tile0 -> u_tile3   94.2 ps      u_tile1 -> u_tile6  -16.2 ps
             u_tile0 -> u_tile4  -25.3 ps      u_tile1 -> u_tile7 -144.2 ps
             u_tile0 -> u_tile5 -144.2 ps      u_tile7 -> u_tile0  100.8 ps
             u_tile0 -> u_tile7 -396.3 ps

The worst path is again the shift amount of lane 0. It leaves tile 0 at 488 ps and costs 127.6 ps
in each of tiles 1 to 6 (input buffer, INVx2, the two buffers that the timing-driven placement put
between the inverter and the NAND2, NAND2x2, repeater and output buffer) before tile 7's shift
slice. From tile 1, the gated sign reaches tile 7 with -144.2 ps and carries one RVT hold buffer
(38 ps) in every passing tile: the OR's inverter feeds the tile's own logic as well, so hold
repair pads its input. Every tile-to-tile hold path keeps 118 ps at FF and 228 ps at SS. The
top's own hold misses (-95 ps at ``cancel_index[0]``) belong to a top without repair and are
not tile-to-tile.

Variant E is D with the hold padding of main (the kit's RVT delay cells freed for hold repair,
runs/tile_route_a.rst), merged into this branch and run from D's placement through the tree
and global route with the same command. The delay cells take the place of most hold buffers,
so the tile comes back to 54.5% and the DS controls lose the hold buffers that cost them setup.
The worst path is now the shift amount into a one-cycle result register.

::

   report: utilization 54.5% (3102.3 um2 of cells and taps in 5690.4 um2 of core)
   report: setup at SS WNS -118.6 ps, TNS -16611.2 ps
   report: hold at SS WNS -38.9 ps
   report: hold at FF WNS -63.2 ps
   in2reg  w_shamt[9] -> early_results[14]_reg/D   -118.6 ps
   in2out  w_shamt[5] -> e_shamt[5]                -102.7 ps
   feedthrough: 0 hold buffers on port-to-port paths

.. list-table::
   :header-rows: 1

   * - figure
     - D, global route
     - E, global route
   * - SS setup WNS
     - -136.0 ps
     - -118.6 ps
   * - SS setup TNS
     - -20.9 ns
     - -16.6 ns
   * - hold SS / FF
     - -30.3 / -51.9 ps
     - -38.9 / -63.2 ps
   * - utilization
     - 56.9%
     - 54.5%
   * - cells
     - 28,282
     - 26,137
   * - SLVT share
     - 10.2%
     - 18.1%
   * - global route overflow
     - 0
     - 0

The FF hold miss is the ``w_add_sign`` one described above and stays until that crossing
arrives earlier.

Not done: detailed routing, the sign-off run, flat timing of D and E, and removing the
placement's repair buffers from the crossing paths. Without the delay cells (A to D) the tile
stays at 56.8 to 56.9%, because synthesis, hold repair and the branch buffers grow it by 22%
against the 16% that the floorplan allows. The benches pass with the RTL
change (``signoff run signoff/iex_tile.toml --only lock,design,bench`` and the same for
``iex_cluster``). One run per variant does not separate the changes from placement noise of
about 10 ps.
