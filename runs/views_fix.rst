views_fix: tile views without the SDC's port loads, with bounded crossing inputs and derated checks
====================================================================================================

The inputs are those of runs/views_accuracy.rst, the routed tile of tile_route_l (``build/iex_tile/6_final.odb``,
the same tile as ``build/tile_routed``), cluster_eco_m's top netlist and SPEF
(``build/iex_cluster/6_final.v``, ``build/iex_cluster/views/iex_cluster_{SS,FF}.spef``) and
``flow/sdc/iex_cluster.func.sdc``. We ran ``flow/iex_tile/timing_model.tcl`` by hand for SS, FF and
TT with the stage's environment from ``make -n build/iex_tile/views/iex_tile_SS.lib`` (and FF, TT)
at 2 threads, into a scratch folder. Its extraction gives the SPEF of ``build/tile_routed`` again.
We then timed the same four row chains through the new views as views_accuracy did (the same
``compare.tcl``, not committed) and compared them with its flat runs. No synthesis, placement,
routing or sign-off was run, and ``build`` was not written.

Causes
------

* **Port loads counted twice.** The SDC sets 13 fF on every crossing output and 5 fF on the
  other outputs. write_timing_model counts that load into the arc, and the top adds its own load
  through the arc's table again. With the ``set_load`` lines taken out of the SDC, every SS arc
  of ``w_look[1]`` to ``e_look[3]`` is 13.1 ps (rise) and 11.3 ps (fall) shorter at every load of
  the table. A ``set_load 0`` after the first timing update changes nothing, since the timer keeps
  the reduced load of a port net until the SPEF is read again. With the SPEF read again the model
  is the same, byte for byte, as from the SDC without loads. This is most of the 7 to 11 ps that
  views_accuracy found per hop, and the main cause of the hold optimism at FF.
* **Ideal input slew.** ``set_input_transition`` is honoured by write_timing_model. 45 ps at
  ``w_add_sign[3]`` makes its arc to ``e_add_sign[4]`` 7.4 ps (rise) and 9.7 ps (fall) longer at SS.
* **Lumped pin capacitance.** In the flat SS run (``report_dcalc``) the upstream crossing buffer
  sees an effective 6.1 to 8.1 fF of the 11.3 to 12.5 fF behind it. Through the view it sees the
  whole net, about 4 ps more at SS. The model's wire delay inside the tile comes from an ideal
  source at the port and is 2.5 ps shorter than flat (6.5 against 9.0 ps on ``w_add_sign[22]``),
  so per net the lumped view is only 1 to 2 ps slow. The two halves fall in different hops. The
  cap counts in the hop before the net, the wire delay in the hop after it.
* **Checks without derates.** write_timing_model drops the derates, and the top derates the
  view's delays but not its setup and hold values. This is the 24 ps single look hop (below).

Before the fix a hop at SS took about +13 ps for the load, -7 ps for the slew and +4 ps for the
cap, close to the +9.9 ps measured on the look hop into tile 4.

We also tried ``set_driving_cell BUFx6f_ASAP7_75t_L`` on the crossing inputs. The arcs then carry
the driver's delay (+12 ps on ``w_add_sign[3]``), which the upstream tile's arc already has, the
drive delay includes the far end's wire delay also at the near branch buffer, and the session
has no command to take the driving cell off again. We did not use it.

The 24 ps look hop
------------------

The view's path ends at the setup check of ``u_tile5/w_look[3]``, whose value (519.5 ps rise)
holds the tile's own path to ``n_flags[1]_reg`` (662 ps without derates) less its capture clock
(about 175 ps). Flat, that path takes the late derate and the clock the early one. With the tile's
derates the check is 561.4 ps, 41.9 ps more (``get_property`` of the port's slack with and without
derates, inputs launched at the clock source). The path up to the pin arrived 17.5 ps late through the
views, so it came out 24 ps optimistic. The ideal slew, which views_accuracy suspected, is not
the cause. The same holds for every check of a view. Against tile_route_l's views, with the new
slews, the setup values gain 10.5 to 53.2 ps (median 32.8) at SS and the hold values 6.5 to
24.7 ps, at FF 6.3 to 26.2 ps and 6.6 to 17.9 ps.

Fix
---

The change is in ``flow/common/views.tcl`` (new) and ``flow/iex_tile/timing_model.tcl``.

* ``drop_port_loads`` sets ``set_load 0 [all_outputs]`` and reads the SPEF again, after the
  reports and before the model.
* The crossing inputs take the bound that is safe for the check that binds each corner.

  .. list-table::
     :header-rows: 1

     * - corner
       - input slew
       - pin capacitance
     * - SS
       - 38 ps rise, 32 ps fall
       - whole net (as written)
     * - TT
       - 26 ps rise, 23 ps fall
       - whole net (as written)
     * - FF
       - ideal
       - pins of the loads only

  The slews are the largest port slews of any crossing input with a BUFx6f driving cell on the
  tile, 37.9/31.4 ps at SS and 25.7/22.6 ps at TT (input transition 50 and 40 ps). At FF the
  largest was 18.7/17.3 ps and the smallest 4.6/4.8 ps.
* ``check_derate_deltas`` and ``rewrite_view`` run after the model is written. Each input is
  launched at every clock's source, paths between clocks and to outputs are left out, and the
  port slacks are read with and without the derates. The difference is added to each setup and hold value,
  and at FF the crossing inputs' pin capacitances are written.

``flow/iex_cluster/timing_model.tcl`` now writes the top's views the same way, since the SDC's
5 fF on every output and the dropped derates are the same code path. On cluster_eco_m's routed
top with the existing SPEF, its clock-to-output arcs drop 14.1 to 16.3 ps at SS (6.8 to 7.7 ps at FF), and its
setup values gain 6.0 to 44.3 ps (median 31.3) and hold 5.5 to 37.6 ps (median 32.3) at SS. Its
inputs keep the ideal slew, since the driver outside the top is not known. The stage itself ran
for SS and FF on cluster_eco_m's database, once with the old and once with the new tile views.

Before and after
----------------

Per hop, view less flat, rising edge, add sign chain (runs before_view_SS, before_view_FF, flat_SS,
flat_FF of views_accuracy, after_view_SS and after_view_FF here). Positive at SS is pessimistic for
setup, negative at FF is pessimistic for hold.

.. list-table::
   :header-rows: 1

   * - hop into tile
     - SS flat
     - SS before
     - SS after
     - FF min flat
     - FF before
     - FF after
   * - 2
     - 42.8 ps
     - +10.0 ps
     - +3.2 ps
     - 23.4 ps
     - +6.2 ps
     - -5.3 ps
   * - 3
     - 43.0 ps
     - +10.3 ps
     - +3.5 ps
     - 23.4 ps
     - +6.5 ps
     - -5.2 ps
   * - 4
     - 45.7 ps
     - +10.4 ps
     - +3.0 ps
     - 25.7 ps
     - +6.4 ps
     - -5.2 ps
   * - 5
     - 43.4 ps
     - +9.6 ps
     - +2.7 ps
     - 24.0 ps
     - +6.0 ps
     - -5.3 ps
   * - 6
     - 35.7 ps
     - +6.5 ps
     - -0.7 ps
     - 21.3 ps
     - +3.9 ps
     - -3.3 ps

All hops of the four chains, both edges. The carry's hop through tile 1, a path of the tile's
own logic, is left out.

.. list-table::
   :header-rows: 1

   * - views
     - SS setup, view less flat
     - hops optimistic at SS
     - FF hold, view less flat
     - hops optimistic at FF
   * - before (views_accuracy)
     - +4.4 to +11.8 ps
     - 0 of 36
     - +2.8 to +7.0 ps
     - 38 of 38
   * - loads out only (trial V1)
     - -7.6 to -2.1 ps
     - 36
     - -3.2 to +0.6 ps
     - 8
   * - loads out, each port's own BUFx6f slew, whole net (trial V2)
     - -1.6 to +4.5 ps
     - 6
     - -1.2 to +2.4 ps
     - 32
   * - this fix
     - -0.9 to +5.9 ps
     - 4
     - -5.7 to -2.7 ps
     - 0

The four optimistic SS hops are the last hop of the add sign chain (-0.7 and -0.2 ps) and of the
compare chain (-0.9 and -0.4 ps). They go into a tile whose input net is short, so the next net
adds no lumped cap, and what is left is the 2.5 ps of wire delay that the ideal source misses on
their own input net. The hop before each of them carries the same net's cap, +2.7 to +5.5 ps.

Whole paths, setup slack at SS and hold slack at FF.

.. list-table::
   :header-rows: 1

   * - path
     - flat
     - before
     - after
   * - add sign, tile 0 to tile 7, rise, SS setup
     - 56.7 ps
     - 2.7 ps
     - 25.2 ps
   * - look, tile 0 to tile 7, rise, SS setup
     - 113.9 ps
     - 78.0 ps
     - 86.2 ps
   * - compare, tile 7 to tile 0, rise, SS setup
     - 86.7 ps
     - 43.1 ps
     - 62.8 ps
   * - look, single hop from tile 3, rise, SS setup
     - 128.0 ps
     - 151.8 ps
     - 121.4 ps
   * - look, single hop from tile 3, rise, FF hold
     - 165.0 ps
     - 201.8 ps
     - 158.4 ps
   * - worst tile-to-tile hold at FF (u_tile3 to u_tile6)
     - 138.9 ps
     - 170.7 ps
     - 128.6 ps
   * - worst tile-to-tile setup at SS (u_tile0 to u_tile7)
     - 34.7 ps
     - 0.9 ps
     - 5.2 ps

The flat tile-to-tile figures are ``build/checks/flat-timing_{SS,FF}.result``; the view figures
are the ``PAIR`` lines of the chain runs. Every path now reads pessimistic through the views.

The other check at each corner pays for the bounds. At SS the hops read 0.1 ps pessimistic to
6.2 ps optimistic for hold (against run flat_SS_min), at FF 3.0 to 7.0 ps optimistic for setup
(run flat_FF_max). Flat hold between tiles has 264.5 ps at SS and setup 446.8 ps at FF.

Tool lines::

   run_views.sh SS|FF|TT    # scratch wrapper: flow/iex_tile/timing_model.tcl, env of make -n, -threads 2
   MODE=view CORNER=SS TILE_LIB=.../iex_tile_SS.lib SIDES="max min" sta -threads 2 compare.tcl
   MODE=view CORNER=FF TILE_LIB=.../iex_tile_FF.lib SIDES="max min" sta -threads 2 compare.tcl
   MODE=flat CORNER=SS SIDES=min sta -threads 2 compare.tcl
   MODE=flat CORNER=FF SIDES=max sta -threads 2 compare.tcl

Found on the way, not fixed
---------------------------

* **North inputs.** The views' checks are scalars made with an ideal slew, and the top drives
  some tile inputs over long wires. ``u_tile7/n_ex_sel[71]`` reaches the tile at 541.7 ps of
  slew, its first cell (``hold7797``, an HB4xp67) takes 273 ps flat, and the path into
  ``ex_sel_rr[17]_reg`` reads +18.4 ps of setup at SS through tile_route_l's views and
  -171.6 ps flat. Flat, the clk group at SS has 347 failing endpoints and a TNS of -12.8 ns.
  ``checks/flat_sta.tcl`` reports as its worst overall the first path of the first group it gets
  (the ``path delay`` group, 524.5 ps at ``holding[0]_reg/D``), so ``make check-flat-timing``
  passed. Both need a change of their own, a slew bound on the tile's north inputs in the views
  that the top holds, and the flat check's worst over all groups.
* With the new tile views the top's timing model stage reads its own setup at SS -18.3 ps
  (``flight_dest[101]_reg`` to ``u_tile7/n_wr_dest[17]``, 3 endpoints), where the old views read
  +9.2 ps. Flat, the same pin reads -46.5 ps. The top's ECO has not run against the new views.
* The stand-in views (``flow/iex_cluster/standin_model.tcl``) still carry the SDC's loads and no
  derates on their checks. Their session estimates parasitics, so dropping the loads needs
  ``estimate_parasitics`` again instead of the SPEF.
* The crossing slews are fixed numbers from this tile. A new crossing buffer or a new channel
  needs them measured again.

Not checked
-----------

* TT was regenerated but not compared with flat timing.
* Only the four chains were traced, and the north side only at the paths above.
* The top's views were not compared with a flat parent, and the top's stage was not run at TT.
* No ``make tile-views``, sign-off or ECO was run with the change, and the README's and
  doc/plan.rst's figures through the views still rest on the old views.
