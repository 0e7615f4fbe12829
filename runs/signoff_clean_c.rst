signoff_clean_c: both levels from a clean checkout, with the tagged counter handshake
=====================================================================================

Commands, in one clone of main with ``build/`` a link to an empty folder under /var/cache and the
pinned thread counts (tile 8, top 6), every line of make's output stamped with the time:

* 25 December 2026, 05:00:48 UTC: ``make tile`` at commit 08f0597;
* 05:22:41: ``make cluster-route`` at commit fbb3798, after the clone was brought to it. The
  commits between change only the top's RTL (the counter handshake), the testbench, the
  crossing entries and the own checks, so every tile stage that make tile had built kept its
  content stamp;
* 07:16:17, once both had ended: ``make signoff`` at commit aa3abe1, which keeps the global
  route's WNS floors (-30 ps at both levels) as make tile and make cluster had them. It found
  every stage that the two had built up to date by its content stamp and ran the top's ECO,
  final database and views, both sign-off runs and the own checks.

So this is not one uninterrupted ``make signoff``: the same targets ran in three steps, each on
the stamps of the one before. Both global routes met their floors (tile -10.5 ps as in
signoff_clean_b, top +5.7 ps), so the floors changed nothing.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - tile (8 threads)
     - top (6 threads)
   * - synthesis to global route
     - 05:00:49 to 05:08:27
     - 05:22:41 (synthesis) to 05:53:26, against the stand-in views of the tile's clock tree
   * - detailed route
     - 05:08:27 to 06:36:12 (1 h 28 min, 15 passes, 0 violations)
     - 05:53:26 to 06:33:04 (40 min, 0 violations)
   * - ECO
     - first 06:36 to 06:53 (setup -22.8 to -1.5 ps at SS, hold -21.1 to -7.6 ps at FF);
       second 06:53 to 07:11 (0.0 ps, +0.5 ps)
     - 07:16 to 07:55, on the tile's final views
   * - views, GDS, sign-off
     - 07:11 to 07:16; sign-off 07:16 to 07:23:53
     - 07:55 to 07:56; sign-off to 08:06:03
   * - own checks
     - 08:06 on
     -

Sign-off
--------

``SIGNOFF PASS iex_tile`` (27 passed; not applicable: lock, frozen, macros, antenna, rebuilt,
levels, faults). Setup +1.7 ps at SS, hold +2.0 ps at FF, shift hold +5.1 ps at FF, power
10.283 mW, IR drop 0.597% (limit 0.8%), utilization 53.66%, 25,939 placed cells, 0 DRC and
router violations, mutants 93.3% and 90.0% of the control mutants.

``SIGNOFF FAIL iex_cluster`` (25 passed; failed: slack, clocks, electrical, record):

* slack: setup -22.4 ps at SS from ``gen_lane[3].u_issue.u_payload_ram.u_memory/rdata_out[30]``
  to ``u_tile7/n_rr_sel[28]``, 21 of 8,888 endpoints, 140.3 ps in all. The routed top read
  -4.2 ps on that path before its ECO; the ECO's first pass judges the nets it changes by
  wire-load models and ended at -3.3 ps by its own estimate, -22.4 ps on its routes. Hold
  +11.8 ps at FF.
* electrical: one pin over the slew limit in every mode and corner, ``wire8510/A`` at 425.5 ps
  at SS against 320 ps. ``wire8510`` (BUFx24) is a repeater of the scan enable in the south
  strip, 135 um south of its driver ``load_slew8511`` (BUFx24, the kit's strongest buffer) in
  the north strip, so the wire crosses the tile row above tile 3. Sizing the repeater from
  BUFx24 down to BUFx4f moves the slew only to 410 to 425 ps (an STA probe on the ECO's
  database), so the wire's own resistance sets it, and the ECO's slew pass, which sizes
  drivers, leaves it.
* clocks: port skew at TT 55.7 ps against 55.55 ps (5% of the period), ``res_data[0]_reg`` at
  434.8 ps against a mean of 379.1 ps over 656 port registers, 4 over. SS reads 53.9 ps and FF
  55.46 ps. The result registers in the south strip are clocked through the insertion match of
  the south tree, later than the port registers in the north strip.
* record: power 115.7 mW, excepted endpoints 1,446 and setup slack -22.4 ps differ by more than
  2% from ``runs/signoff.csv``, which holds cluster_eco_m's figures.

Passed at the top: IR drop 2.056% (limit 2.2%) with each memory at 4.98 mW, power 115.70 mW,
equivalence, crossings (9 of 9), gatesim (24 of 24), bench, coverage (100% lines and
branches), mutants (96.7%, control 95.0%), DRC, LVS and routing; not applicable: lock, frozen,
antenna, rebuilt, faults.

Own checks
----------

Run by ``make signoff`` at commit aa3abe1 on this build:

* flat timing: FAIL. At SS, tile to tile setup +39.4 ps and hold +279.7 ps over 36 pairs of
  tiles; at FF, tile to tile hold +144.0 ps over 33 pairs. The whole cluster fails setup at SS
  by 160.9 ps at ``u_tile7/g_lane[0].u_lane.rr_sel_rr[7]_reg``: the top's driver of the north
  input ``n_rr_sel`` (``place4999``, BUFx16f) reaches tile 7 with a slew that makes the tile's
  hold cell behind the pin (``hold7539``, HB4xp67) take 410.8 ps. Hold overall +24.7 ps at SS
  and +8.0 ps at FF; hclk setup +550.4 ps, hold +15.3 ps at FF. The 8 clock gates held open
  (the operand gates of tiles 0 and 1) had their enables detached, every register had a clock
  and every endpoint a constraint.
* skew: PASS, 54.7 ps at SS and 38.8 ps at FF over all 12,592 tile registers (limit 100, target
  40, missed at SS), 0 without an arrival; 88.6 ps with the top's flip-flops and 148.1 ps with
  the payload memories at SS (not judged).
* row nets: PASS, 3,588 nets each in its own channel, 3,612 facing pairs 0 tracks apart,
  channels 4.032 um.
* utilization: PASS, tile 53.66% routed. SLVT: PASS, tile 4.24%, top 4.10%, flat 4.23%.
* IR of the top (own check, memories at 2 mW): PASS, VDD 1.55%, VSS 0.86%. IR split: PASS,
  0.597% + 2.056% = 2.653% against 3%.
* X after reset: PASS on the RTL and on the top's netlist.
* scan shift: PASS, tile chains of 393 to 394 flops (256 bits), top chains 0 to 3 of 3,144 to
  3,152 flops through the tiles, chain 4 of 1,968 flops (clk) and chain 5 of 60 flops (hclk),
  384 bits, 0 errors.
* bench figures: PASS, all 8 replay cases seen in passing runs.

``make signoff`` ended at 08:29:33 with exit status 2, on the top's sign-off and flat timing.

The layout picture is ``runs/signoff_clean_c.png`` (``flow/common/layout_picture.py --style
cells --cell-kinds --row-macro iex_tile`` from the top's ``6_final.def`` with the tile's
abstract, north at the top).
