views_accuracy: row feedthroughs through the tile views against flat timing
==========================================================================

Inputs: the tile views in ``build/tile_routed`` (``iex_tile_SS.lib``, ``iex_tile_FF.lib``), the
tile netlist and SPEF beside them, the top netlist ``build/iex_cluster/6_final.v`` and its SPEF
``build/iex_cluster/views/iex_cluster_SS.spef`` (and ``_FF``), SDC ``flow/sdc/iex_cluster.func.sdc``,
propagated clocks. We timed the same top netlist and SPEF twice with ``sta -threads 2``, once
with the tile views and once flat with the tile netlist and one tile SPEF per instance, as
``checks/flat_sta.tcl`` does. No view was regenerated and the flow was not changed.

Method
------

We followed four row chains pin by pin, forcing both runs through the same tile pins with
``find_timing_paths -rise_through/-fall_through ... -through ...`` (flat runs go through the
leaf pins on the tile's port nets). A hop is taken from one tile's output to the next
tile's output, so each hop holds one channel and one feedthrough in both runs. In the view run
that is port to port. In the flat run it is the crossing buffer's output to the next crossing
buffer's output. The chains are add sign from ``u_tile1/e_add_sign[18]`` to
``u_tile7/w_add_sign[23]``, look from ``u_tile0/e_look[0]`` to ``u_tile7/w_look[12]``, compare
from ``u_tile7/w_cmp[0]`` west to ``u_tile0/e_cmp[12]``, and the single hop
``u_tile3/e_look[1]`` to ``u_tile4/w_look[1]``.

Cause
-----

Every feedthrough hop is slower through the views than flat. On the add sign chain the
difference is 7 to 11 ps at SS and 5 to 7 ps at FF, and the last hop of each chain differs
less (4 to 7 ps at SS). In the view run the top's channel wire takes 0.8 to 1.0 ps of the hop,
so the loss sits in the tile's arc.

Correction (runs/views_fix.rst): most of it is a cause not listed here. write_timing_model
counted the SDC's 13 fF on each crossing output into every arc, 13.1 ps (rise) and 11.3 ps
(fall) at SS, and the top added its own load again. The two effects below are real and smaller,
about +4 ps for the capacitance and -7 ps for the slew at SS.

* The view's crossing input carries the whole internal net as its pin capacitance (10.90 fF on
  ``w_add_sign[3]``, of which 9.2 fF is wire behind 1.07 kOhm of M4 and M5). The upstream
  tile's arc is looked up at that lumped load, while flat the BUFx6f sees the far part of the
  net shielded by the wire resistance.
* The view's arcs are tables over output load only, made with an ideal slew at the input
  port. Flat, the crossing buffer's input sees 40 to 50 ps at SS and 25 to 37 ps at FF. This
  makes the view faster than flat and hides part of the first effect, so fixing the
  capacitance alone may leave the hops slightly optimistic. We did not separate the two.

Per-hop figures, add sign chain, tile of the hop's output (runs ``before_view_SS``,
``flat_SS``, ``before_view_FF``, ``flat_FF``, rising edge):

.. list-table::
   :header-rows: 1

   * - hop into tile
     - SS view
     - SS flat
     - SS difference
     - FF min view
     - FF min flat
     - FF difference
   * - 2
     - 52.8 ps
     - 42.8 ps
     - +10.0 ps
     - 29.6 ps
     - 23.4 ps
     - +6.2 ps
   * - 3
     - 53.3 ps
     - 43.0 ps
     - +10.3 ps
     - 29.9 ps
     - 23.4 ps
     - +6.5 ps
   * - 4
     - 56.1 ps
     - 45.7 ps
     - +10.4 ps
     - 32.1 ps
     - 25.7 ps
     - +6.4 ps
   * - 5
     - 53.0 ps
     - 43.4 ps
     - +9.6 ps
     - 30.0 ps
     - 24.0 ps
     - +6.0 ps
   * - 6
     - 42.2 ps
     - 35.7 ps
     - +6.5 ps
     - 25.3 ps
     - 21.3 ps
     - +3.9 ps

The look and compare chains agree. Their hops differ by 4.4 to 11.8 ps at SS, most of them
by 7 to 11 ps, and by 2.8 to 7.0 ps at FF.

Whole paths
-----------

.. list-table::
   :header-rows: 1

   * - path
     - SS setup slack, view
     - SS setup slack, flat
     - difference
   * - add sign, tile 0 to tile 7, rise
     - 2.7 ps
     - 56.7 ps
     - -54.0 ps
   * - look, tile 0 to tile 7, rise
     - 78.0 ps
     - 113.9 ps
     - -35.9 ps
   * - compare, tile 7 to tile 0, rise
     - 43.1 ps
     - 86.7 ps
     - -43.6 ps
   * - look, single hop from tile 3, rise
     - 151.8 ps
     - 128.0 ps
     - +23.8 ps

Over the add sign chain the hop differences add up to 62 ps, and the view's slack is 54 ps
lower, so the view is pessimistic for setup on the chains. The single look hop is the
exception. Its view path ends at the setup check on ``u_tile5/w_look[3]``, while the flat path
goes on through ``feedthrough_branch`` to ``u_tile5/n_flags[1]_reg``, and the view is 24 ps
optimistic. We thought the ideal input slew in the view's setup checks was the cause. It is not
(runs/views_fix.rst): the view's setup and hold values carry no derates, which the check on
``w_look[3]`` misses by 41.9 ps.

At FF the views are optimistic for hold on every hop, by the same 4 to 7 ps, since the arrival
is late (mostly through the doubled output load, runs/views_fix.rst). The worst tile-to-tile hold
slack through the views (``PAIR`` lines of ``before_view_FF``) is 170.7 ps, from ``u_tile3`` to
``u_tile6``. Flat the same pair is the worst, 138.9 ps (``build/checks/flat-timing_FF.result``),
so the views read it 31.8 ps optimistic. An earlier reading here took 151.6 ps from ``u_tile0``
to ``u_tile3``, the worst of the pairs from tile 0 in the report.

Proposed fix, not made
----------------------

The fix that was made differs from this proposal (runs/views_fix.rst).

We propose that ``flow/iex_tile/timing_model.tcl`` do two things for the crossing inputs
before ``write_timing_model``:

* Set ``set_input_transition`` to the slew that a BUFx6f_ASAP7_75t_L gives at the port on
  the extracted net, so that the arcs and the setup and hold checks see the real input slew.
* Write each crossing input's capacitance as the effective load of that BUFx6f. It is found
  by timing the port with ``set_driving_cell`` on the SPEF and inverting the BUFx6f delay table
  for the lumped load that gives the same delay, then the driving cell is removed.

Both values come from the session's own corner and parasitics, so the FF view gets the FF
values. This was not built or checked in this run, so we have no after figures.

Not checked
-----------

* No view was regenerated, so there are no figures after a fix.
* Only the chains above were traced. The view tile-to-tile table (``PAIR`` lines) was
  compared with the flat report only for the worst hold pair.
* TT was not run, and neither was the north side.
* The hold slacks of whole chains differ by 35 to 220 ps between the runs. Their start points
  differ, so they do not compare directly and we did not look further.

Tool lines
----------

::

   MODE=view CORNER=SS TILE_LIB=build/tile_routed/iex_tile_SS.lib SIDES="max min" sta -threads 2 compare.tcl
   MODE=flat CORNER=SS SIDES=max sta -threads 2 compare.tcl
   MODE=view CORNER=FF TILE_LIB=build/tile_routed/iex_tile_FF.lib SIDES=min sta -threads 2 compare.tcl
   MODE=flat CORNER=FF SIDES=min sta -threads 2 compare.tcl

``compare.tcl`` was a diagnosis session and is not committed.
