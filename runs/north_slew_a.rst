north_slew_a
============

A trial of a slew bound on the tile's north inputs, commit eb8c780, reverted in 83fba1f. The
build started from the routed tile of signoff_clean_g and the top's RTL of 4f2c991, as
signoff_clean_h did, on 25 December 2026, and stopped at the top's global-route floor.

Why
---

The top's sign-off times the tiles through their views, which take the north inputs at the
ideal slew, and no view sets a limit there. Two readings of signoff_clean_g, made by hand with
``sta`` and not part of any flow or check:

* The top's netlist with the tile's SS view and the top's extracted parasitics (5_2_eco.spef):
  1,904 of the 6,616 tile input pins see more than 100 ps of slew at SS, 2,208 more than 60 ps,
  and the largest are 750 ps (u_tile0/n_ctl[35]) and 575 ps (u_tile7/n_ex_sel[71]).
* Flat timing of both netlists at SS, linked and constrained as ``make check-flat-timing`` does
  (signoff_clean_g's final netlists and SPEF): 245 endpoints fail setup, 66 of them by more than
  50 ps and 18 by more than 100 ps, the worst -158.3 ps at u_tile7's ex_sel_rr[17] behind
  n_ex_sel[71]. They lie in every tile, most in tiles 7 (75), 0 (63), 6 (44), 1 (30) and 5 (23),
  the ends of the row. The tile's hold cells at those pins (HB4xp67) slow down most with slew.

So the views are optimistic for the top's paths into the tiles, and the top's sign-off does not
see it.

Trial
-----

The views gave each north input (``n_*``, 319 pins) a max_transition of 80 ps, and at SS and TT
their setup values were taken at that slew; at FF, where hold binds, at the ideal slew. The top's
stand-in views took the same.

* Tile views: each north input's setup value at SS rose by 17 to 30 ps, 25 ps on average.
* Top placement: the repair inserted 3,535 buffers for slew (1,111 in signoff_clean_h); setup
  -13.1 ps (+0.7 ps in signoff_clean_h) from lane 3's payload memory into u_tile7/n_gate[3].
* Clock tree: -66.6 ps, 385 endpoints (-43.3 ps in signoff_clean_h).
* Global route, after repair: -72.6 ps from ldwb_dest[2] into u_tile0/n_ld_dest[2], 173
  endpoints (-1.9 ps in signoff_clean_h). Below the floor of -30 ps, so the build stopped.

Reading
-------

The paths that bind are short: input ports into tile 0's load inputs, where the top has little
to repair and the 25 ps that the view now counts fall straight on the slack. A scalar check at
the bound's slew charges every pin for the worst slew, where most pins see far less. The flat
figures above say the top-to-tile paths of the current layout miss by up to 158 ps, which the
top can recover only by faster paths into the tiles' north inputs. Ways that this trial points
to, none of them tried:

* in the tile, keep the hold cells off the north pins (drive each pin into a buffer first, and
  repair hold behind it), so that the first cell is less sensitive to slew;
* bound the slew per group of pins, tighter on short paths such as the load inputs;
* views whose checks depend on the input slew, which write_timing_model does not write here.

Not done: a full layout of the trial, sign-off, and flat timing of its result.
